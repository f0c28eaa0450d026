Register file ports at SS
=========================

Database ``build/rtt_tile-eco/results/6_final.odb``, corner SS, mode ``func``, clock tree built (propagated clocks), parasitics extracted, build/rtt_tile-eco/results/6_final.spef.
Slack is the worst of the paths that end at the port's registers (read ports) or start at the port's
source registers and end at the file's flops and clock gates (write ports). Endpoints counts those that the
port's paths reach. The longest net is taken over the worst path of every endpoint. Times are in ps,
lengths in um.

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Endpoints
     - Setup slack
     - Hold slack
     - Worst setup path
     - Longest net
     - Length
   * - Issue (pass read)
     - read
     - 32
     - 107.7
     - 90.2
     - ``c1_slot[0]$_DFF_P_/QN to c2_node[15]$_DFF_P_/D``
     - ``net16179``
     - 85.2 (routed)
   * - Cull
     - read
     - 32
     - 45.7
     - 130.5
     - ``stage_slot[12][0]$_DFF_P_/QN to u_box_lanes.tmax_cull[30]$_DFF_P_/D``
     - ``cull_tmax[20]``
     - 106.7 (routed)
   * - Leaf hand-off
     - read
     - 32
     - 35.2
     - 129.3
     - ``u_leaf_handoff.leaf_rd_slot[0]$_DFFE_PP_/QN to u_leaf_handoff.leaf_out_tmax[28]$_DFF_P_/D``
     - ``net15548``
     - 114.4 (routed)
   * - Intake
     - write
     - 1056
     - 26.9
     - 55.7
     - ``u_scheduler.drain_q[3]$_SDFF_PP0_/QN to u_ray_state_file.g_slot[1].u_tmax_gate.g_x5.u_icg/ENA``
     - ``net15722``
     - 115.7 (routed)
   * - Writeback
     - write
     - 528
     - 180.7
     - 85.2
     - ``u_traverse_ctrl.wb_valid$_SDFF_PP0_/QN to u_ray_state_file.g_slot[8].u_node_gate.g_x5.u_icg/ENA``
     - ``net12684``
     - 82.0 (routed)
   * - Leaf result
     - write
     - 544
     - 106.9
     - 61.2
     - ``u_ray_state_file.waiting_tmax_q[25]$_DFF_P_/QN to u_ray_state_file.waiting_q[3]$_SDFF_PP0_/D``
     - ``net12953``
     - 75.2 (routed)

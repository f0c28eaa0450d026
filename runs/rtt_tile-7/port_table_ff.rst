Register file ports at FF
=========================

Database ``build/rtt_tile-eco/results/6_final.odb``, corner FF, mode ``func``, clock tree built (propagated clocks), parasitics extracted, build/rtt_tile-eco/results/6_final.spef.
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
     - 496.2
     - 33.6
     - ``c1_slot[0]$_DFF_P_/QN to c2_node[15]$_DFF_P_/D``
     - ``net16179``
     - 85.2 (routed)
   * - Cull
     - read
     - 32
     - 469.1
     - 59.5
     - ``stage_slot[12][0]$_DFF_P_/QN to u_box_lanes.tmax_cull[24]$_DFF_P_/D``
     - ``cull_tmax[20]``
     - 106.7 (routed)
   * - Leaf hand-off
     - read
     - 32
     - 444.5
     - 53.4
     - ``u_leaf_handoff.leaf_rd_slot[0]$_DFFE_PP_/QN to u_leaf_handoff.leaf_out_tmax[28]$_DFF_P_/D``
     - ``net15548``
     - 114.4 (routed)
   * - Intake
     - write
     - 1056
     - 460.2
     - 17.2
     - ``u_scheduler.slot_retire[13]$_SDFF_PP0_/QN to u_ray_state_file.g_slot[8].u_tmax_gate.g_x5.u_icg/ENA``
     - ``net15722``
     - 115.7 (routed)
   * - Writeback
     - write
     - 528
     - 541.4
     - 31.6
     - ``u_traverse_ctrl.fin_slot[3]$_DFF_P_/QN to u_ray_state_file.g_slot[12].u_node_gate.g_x5.u_icg/ENA``
     - ``net12684``
     - 82.0 (routed)
   * - Leaf result
     - write
     - 544
     - 506.5
     - 17.2
     - ``u_ray_state_file.waiting_tmax_q[25]$_DFF_P_/QN to u_ray_state_file.waiting_q[8]$_SDFF_PP0_/D``
     - ``net12953``
     - 75.2 (routed)

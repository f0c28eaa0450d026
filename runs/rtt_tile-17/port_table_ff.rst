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
     - 506.2
     - 25.1
     - ``c1_slot[0]$_DFF_P_/QN to c2_node[14]$_DFF_P_/D``
     - ``net17580``
     - 68.8 (routed)
   * - Cull
     - read
     - 32
     - 475.7
     - 45.2
     - ``stage_slot[12][1]$_DFF_P_/QN to u_box_lanes.tmax_cull[23]$_DFF_P_/D``
     - ``cull_tmax[20]``
     - 77.0 (routed)
   * - Leaf hand-off
     - read
     - 32
     - 446.9
     - 62.1
     - ``u_leaf_handoff.leaf_rd_slot[0]$_DFFE_PP_/QN to u_leaf_handoff.leaf_out_tmax[12]$_DFF_P_/D``
     - ``net17868``
     - 95.5 (routed)
   * - Intake
     - write
     - 1056
     - 461.4
     - 16.0
     - ``u_scheduler.drain_q[0]$_SDFF_PP0_/QN to u_ray_state_file.g_slot[12].u_tmax_gate.g_x5.u_icg/ENA``
     - ``net18017``
     - 111.0 (routed)
   * - Writeback
     - write
     - 528
     - 529.1
     - 20.1
     - ``u_traverse_ctrl.fin_slot[2]$_DFF_P_/QN to u_ray_state_file.g_slot[6].u_node_gate.g_x5.u_icg/ENA``
     - ``net14703``
     - 112.7 (routed)
   * - Leaf result
     - write
     - 544
     - 437.3
     - 19.0
     - ``u_ray_state_file.waiting_tmax_q[16]$_DFF_P_/QN to u_ray_state_file.waiting_q[8]$_SDFF_PP0_/D``
     - ``net15211``
     - 94.5 (routed)

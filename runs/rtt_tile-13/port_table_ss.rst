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
     - 141.9
     - 73.1
     - ``c1_slot[1]$_DFF_P_/QN to c2_node[15]$_DFF_P_/D``
     - ``net14152``
     - 81.9 (routed)
   * - Cull
     - read
     - 32
     - 105.6
     - 121.8
     - ``stage_slot[12][0]$_DFF_P_/QN to u_box_lanes.tmax_cull[13]$_DFF_P_/D``
     - ``cull_tmax[19]``
     - 113.9 (routed)
   * - Leaf hand-off
     - read
     - 32
     - 49.6
     - 161.9
     - ``u_leaf_handoff.leaf_rd_slot[0]$_DFFE_PP_/QN to u_leaf_handoff.leaf_out_tmax[15]$_DFF_P_/D``
     - ``net14971``
     - 99.0 (routed)
   * - Intake
     - write
     - 1056
     - 23.6
     - 47.7
     - ``u_scheduler.drain_q[9]$_SDFF_PP0_/QN to u_ray_state_file.g_slot[13].u_node_gate.g_x5.u_icg/ENA``
     - ``net14696``
     - 101.0 (routed)
   * - Writeback
     - write
     - 528
     - 183.6
     - 70.9
     - ``u_traverse_ctrl.fin_slot[1]$_DFF_P_/QN to u_ray_state_file.g_slot[14].u_node_gate.g_x5.u_icg/ENA``
     - ``net11632``
     - 117.4 (routed)
   * - Leaf result
     - write
     - 544
     - 64.4
     - 62.3
     - ``u_ray_state_file.waiting_tmax_q[16]$_DFF_P_/QN to u_ray_state_file.waiting_q[15]$_SDFF_PP0_/D``
     - ``net14585``
     - 89.4 (routed)

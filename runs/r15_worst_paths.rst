.. ==========================================================================
.. r15_worst_paths.rst : worst paths of run R15 by mode and corner
.. ==========================================================================

##################################
Worst Paths of Run R15
##################################

``make worst-paths`` timed run R15's final database with its SPEF and each
mode's sign-off constraints, one corner per session. The excerpts below are
the five worst endpoints of each path group for setup and for hold, as the
report lists them (times in ps), and ``make worst-paths-record`` copied
them here. The full reports, with the worst path of each check in full, are
written to build/flow/worst_paths_MODE_CORNER.rpt. Paths through the SRAMs
rest on their typical-only views and are estimates.

1. Mode func, SS
================

The five worst setup endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   26.2
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   53.9
   scan_in[0] (input)                   u_ahb/hrdata[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   59.5
   u_cdc/u_fabric/request_wdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  719.6
   u_cdc/u_fabric/request_wdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  723.3
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   17.2
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   21.1
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   21.4
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   22.4
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   29.9
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1522.0
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1522.2
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1522.3
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1523.6
   hready (input)                       u_ahb/fab_size[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1524.0

The five worst hold endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   scan_in[2] (input)                   u_engine0/u_gain/g_mult[1].u_mult/sum[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   21.9
   u_engine0/u_gain/g_total[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_gain/g_total[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   28.6
   u_filter/u_sum_pos_i/sum[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_filter/u_sum_pos_i/sum[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   29.8
   u_engine0/u_pi/operand_x[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_pi/pi_total[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   30.3
   u_engine0/u_gain/g_total[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_gain/g_mult[2].u_mult/sum[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   30.4
   u_cdc/u_fabric/request_addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   32.3
   u_cdc/u_fabric/request_wdata[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[20]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   32.5
   u_cdc/u_fabric/fab_rdata[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   32.8
   u_ahb/hrdata[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[25]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   33.2
   u_ahb/hrdata[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[16]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   33.6

2. Mode func, FF
================

The five worst setup endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  228.0
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  236.9
   scan_in[0] (input)                   u_ahb/hrdata[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  278.9
   u_cdc/u_fabric/request_wdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  843.0
   u_cdc/u_fabric/request_wdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  854.9
   line_bin[40]$_DFF_P_/QN (iqeq)       scan_out[4] (output)                  341.4
   scan_in[5] (input)                   u_corr_store/u_wr_slice1/q[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  375.4
   u_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_coef_store/u_queue_slice/q[99]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  398.1
   u_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_coef_store/u_queue_slice/q[97]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  398.8
   u_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_coef_store/u_queue_slice/q[98]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  399.3
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.1
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.2
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.3
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.6
   hready (input)                       u_ahb/fab_size[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.8

The five worst hold endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   u_cdc/u_core/core_write$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_regfile/memory_data[84]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)    6.9
   u_engine0/u_pi/operand_x[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_pi/pi_total[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    8.8
   line_codes[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) line_codes[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    9.1
   u_engine0/step_valid[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_engine0/step_valid[15]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)    9.2
   u_engine0/u_recip/seed_entry[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_recip/seed_entry[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    9.8
   u_cdc/u_fabric/fab_rdata[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.0
   u_cdc/u_fabric/request_addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.1
   u_ahb/hrdata[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[25]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.3
   u_ahb/hrdata[23]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.4
   u_ahb/fab_addr[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_addr[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.6

3. Mode shift, SS
=================

The five worst setup endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   26.2
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   54.3
   scan_in[5] (input)                   u_corr_store/u_wr_slice1/q[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 5600.3
   line_bin[40]$_DFF_P_/QN (iqeq)       scan_out[4] (output)                 5659.3
   eq_neg_q[0]$_DFFE_PP_/QN (iqeq)      eq_neg_q[0] (output)                 5670.7
   scan_in[6] (input)                   u_regfile/memory_data[116]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 5708.8
   eq_neg_i[14]$_DFFE_PP_/QN (iqeq)     eq_neg_i[14] (output)                5723.0
   u_ahb/fab_addr[4]$_DFFE_PP_/QN (DLLx1_ASAP7_75t_L) scan_lockup_0/D (DLLx1_ASAP7_75t_L)  4832.9
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5522.0
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5522.2
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5522.3
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5523.6

The five worst hold endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   u_filter/u_sum_pos_i/sum[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_filter/u_sum_pos_i/sum[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   29.8
   u_coef_store/u_wr_slice2/q[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_coef_store/u_wr_slice2/q[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   30.5
   u_cdc/u_core/response_rdata[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_corr_store/u_corr_pipe0/q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   30.6
   u_regfile/memory_data[42]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) u_regfile/memory_data[68]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)   31.5
   eq_neg_i[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) eq_neg_q[10]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   31.6
   u_cdc/u_core/response_rdata[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   11.2
   u_cdc/u_core/response_error$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_error$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   11.7
   u_cdc/u_core/reset_flag$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/u_reset_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   14.0
   u_cdc/u_core/response_rdata[26]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   14.1
   u_cdc/u_core/response_rdata[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   14.1

4. Mode shift, FF
=================

The five worst setup endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  229.7
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  236.9
   line_bin[40]$_DFF_P_/QN (iqeq)       scan_out[4] (output)                 5739.7
   scan_in[5] (input)                   u_corr_store/u_wr_slice1/q[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 5777.0
   eq_neg_q[0]$_DFFE_PP_/QN (iqeq)      eq_neg_q[0] (output)                 5812.2
   scan_in[6] (input)                   u_regfile/memory_data[116]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 5823.7
   eq_neg_i[14]$_DFFE_PP_/QN (iqeq)     eq_neg_i[14] (output)                5827.5
   u_ahb/fab_addr[4]$_DFFE_PP_/QN (DLLx1_ASAP7_75t_L) scan_lockup_0/D (DLLx1_ASAP7_75t_L)  4843.2
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5689.1
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5689.2
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5689.3
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5689.6

The five worst hold endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   u_cdc/u_core/core_write$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_regfile/memory_data[84]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)    6.9
   line_codes[26]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) line_codes[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    9.1
   u_engine0/step_valid[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_engine0/step_valid[15]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)    9.2
   u_cdc/u_core/core_wdata[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_addr[10]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)    9.9
   u_regfile/memory_data[42]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) u_regfile/memory_data[68]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)   10.1
   u_cdc/u_fabric/fab_rdata[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.0
   u_cdc/u_fabric/request_addr[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.1
   u_ahb/hrdata[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[25]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.3
   u_ahb/hrdata[23]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.4
   u_ahb/fab_addr[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_addr[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.6

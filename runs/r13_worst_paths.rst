.. ==========================================================================
.. r13_worst_paths.rst : worst paths of run R13 by mode and corner
.. ==========================================================================

##################################
Worst Paths of Run R13
##################################

``make worst-paths`` timed run R13's final database with its SPEF and each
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
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   25.8
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   57.2
   scan_in[0] (input)                   u_ahb/hrdata[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   58.1
   u_cdc/u_fabric/request_wdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  719.2
   u_cdc/u_fabric/request_wdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  724.6
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[41]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   20.4
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   24.3
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   24.7
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   25.7
   u_engine0/u_gain/g_mult[3].u_mult/carry[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_update/q22[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   33.1
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1521.7
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1521.8
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1522.0
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1523.4
   hready (input)                       u_ahb/fab_size[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1523.5

The five worst hold endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   line_start[10]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L) u_filter/g_output[2].rounded[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   33.9
   u_filter/u_sum_neg_i/g_level[7].g_group[0].c[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_filter/u_sum_neg_i/g_level[6].g_group[0].c[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   35.9
   u_input/status_parity$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) u_input/code_neg_s4[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   36.2
   u_coef_store/u_coef_pipe0/q[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_coef_store/u_coef_pipe0/q[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   36.5
   u_filter/u_sum_neg_q/carry_save[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_filter/u_sum_neg_q/carry_save[37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   36.9
   u_cdc/u_fabric/fab_done$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_ahb/fab_wdata[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   39.1
   u_cdc/u_fabric/fab_rdata[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   39.7
   u_cdc/u_fabric/request_wdata[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   39.7
   u_ahb/fab_addr[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/fab_addr[12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   40.1
   u_ahb/hrdata[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[10]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   40.2

2. Mode func, FF
================

The five worst setup endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  229.5
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  236.9
   scan_in[0] (input)                   u_ahb/hrdata[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  278.5
   u_cdc/u_fabric/request_wdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  843.3
   u_cdc/u_fabric/request_wdata[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  855.3
   line_bin[40]$_DFF_P_/QN (iqeq)       scan_out[4] (output)                  330.6
   scan_in[5] (input)                   u_corr_store/u_wr_slice1/q[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  364.1
   u_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_coef_store/u_queue_slice/q[99]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  392.5
   u_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_corr_store/u_queue_slice/q[63]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  393.5
   u_rst_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_corr_store/u_queue_slice/q[67]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  394.0
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.5
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.5
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1689.7
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1690.2
   hready (input)                       u_ahb/fab_size[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1690.2

The five worst hold endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   u_cdc/u_core/core_write$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_regfile/memory_data[84]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)    6.7
   u_input/n_shadow[2]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/n_window0[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   13.4
   u_engine0/u_gain/g_mult[2].u_mult/sum[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_gain/g_total[91]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   13.5
   u_engine0/u_pi/first_total[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_pi/first_total[26]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   13.6
   u_slicer/equalized[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) eq_pos_q[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.1
   u_cdc/u_fabric/request_wdata[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.8
   u_cdc/u_fabric/fab_rdata[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.9
   u_cdc/u_fabric/request_addr[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   15.1
   u_cdc/u_fabric/fab_rdata[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[22]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   15.1
   u_cdc/u_fabric/fab_rdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   15.2

3. Mode shift, SS
=================

The five worst setup endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   25.8
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   58.8
   scan_in[5] (input)                   u_corr_store/u_wr_slice1/q[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 5577.2
   line_bin[40]$_DFF_P_/QN (iqeq)       scan_out[4] (output)                 5646.8
   eq_neg_q[0]$_DFFE_PP_/QN (iqeq)      eq_neg_q[0] (output)                 5666.8
   scan_in[6] (input)                   u_regfile/memory_data[116]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 5712.8
   eq_neg_i[14]$_DFFE_PP_/QN (iqeq)     eq_neg_i[14] (output)                5720.7
   u_ahb/fab_addr[4]$_DFFE_PP_/QN (DLLx1_ASAP7_75t_L) scan_lockup_0/D (DLLx1_ASAP7_75t_L)  4832.3
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5521.7
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5521.8
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5522.0
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5523.4

The five worst hold endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   line_start[10]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L) u_filter/g_output[2].rounded[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   33.9
   u_filter/u_sum_neg_i/g_level[7].g_group[0].c[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_filter/u_sum_neg_i/g_level[6].g_group[0].c[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   35.9
   u_input/status_parity$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) u_input/code_neg_s4[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   36.2
   u_coef_store/u_coef_pipe0/q[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_coef_store/u_coef_pipe0/q[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   36.5
   u_filter/u_sum_neg_q/carry_save[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_filter/u_sum_neg_q/carry_save[37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)   36.9
   u_cdc/u_core/response_rdata[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   14.0
   u_cdc/u_core/response_rdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   15.2
   u_cdc/u_core/response_rdata[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   15.4
   scan_in[0] (input)                   u_ahb/hrdata[30]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   16.5
   u_cdc/u_core/response_rdata[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   17.7

4. Mode shift, FF
=================

The five worst setup endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  231.3
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  236.9
   line_bin[40]$_DFF_P_/QN (iqeq)       scan_out[4] (output)                 5728.8
   scan_in[5] (input)                   u_corr_store/u_wr_slice1/q[38]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 5766.0
   eq_neg_q[0]$_DFFE_PP_/QN (iqeq)      eq_neg_q[0] (output)                 5810.3
   scan_in[6] (input)                   u_regfile/memory_data[116]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L) 5825.9
   eq_neg_i[14]$_DFFE_PP_/QN (iqeq)     eq_neg_i[14] (output)                5826.6
   u_ahb/fab_addr[4]$_DFFE_PP_/QN (DLLx1_ASAP7_75t_L) scan_lockup_0/D (DLLx1_ASAP7_75t_L)  4843.0
   hready (input)                       u_ahb/fab_size[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5689.5
   hready (input)                       u_ahb/fab_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5689.5
   hready (input)                       u_ahb/fab_addr[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5689.7
   hready (input)                       u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5690.2

The five worst hold endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   u_cdc/u_core/core_write$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_regfile/memory_data[84]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)    6.7
   u_slicer/equalized[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) eq_pos_q[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.1
   u_input/status_parity$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) u_input/code_neg_s4[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.1
   u_xbar/u_pair_slice/q[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_xbar/u_pair_slice/q[34]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.3
   u_regfile/memory_data[10]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L) u_regfile/mem_write$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)   14.4
   u_cdc/u_core/response_rdata[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   13.9
   u_cdc/u_fabric/request_wdata[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.8
   u_cdc/u_fabric/fab_rdata[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.9
   u_cdc/u_fabric/request_addr[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   15.1
   u_cdc/u_fabric/fab_rdata[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[22]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   15.1

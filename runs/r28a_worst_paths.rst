.. ==========================================================================
.. r28a_worst_paths.rst : worst paths of run R28a by mode and corner
.. ==========================================================================

##################################
Worst Paths of Run R28a
##################################

``make worst-paths`` timed run R28a's final database with its SPEF and each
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
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   38.8
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   54.9
   scan_in[0] (input)                   u_ahb/hrdata[20]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   70.2
   u_cdc/u_fabric/request_wdata[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  714.2
   u_cdc/u_fabric/request_wdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  719.1
   u_engine0/step_valid[16]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_coef_pipe2/q[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    1.6
   u_engine0/step_valid[16]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_coef_pipe2/q[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    2.0
   u_engine0/step_valid[16]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_coef_pipe2/q[44]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    2.7
   u_engine0/step_valid[16]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_coef_pipe2/q[46]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    2.8
   u_engine0/step_valid[16]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_coef_pipe2/q[40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    2.8
   htrans[1] (input)                    u_ahb/fab_addr[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1575.5
   htrans[1] (input)                    u_ahb/fab_addr[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1577.1
   htrans[1] (input)                    u_ahb/fab_addr[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1577.2
   htrans[1] (input)                    u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1577.3
   htrans[1] (input)                    u_ahb/fab_addr[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1577.4

The five worst hold endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   scan_in[6] (input)                   u_coef_store/u_coef_pipe2/q[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   19.3
   fft_index[11] (input)                u_input/port_index[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   21.5
   fft_index[4] (input)                 u_input/port_index[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   21.7
   fft_index[0] (input)                 u_input/port_index[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   25.9
   fft_index[8] (input)                 u_input/port_index[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   27.2
   hwdata[23] (input)                   u_ahb/fab_wdata[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   28.0
   hwdata[6] (input)                    u_ahb/fab_wdata[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   29.3
   hwdata[28] (input)                   u_ahb/fab_wdata[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   29.3
   hwdata[5] (input)                    u_ahb/fab_wdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   29.6
   hwdata[7] (input)                    u_ahb/fab_wdata[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   29.6

2. Mode func, FF
================

The five worst setup endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  224.5
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  242.2
   scan_in[0] (input)                   u_ahb/hrdata[20]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  281.5
   u_cdc/u_fabric/request_wdata[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  849.5
   u_cdc/u_fabric/request_wdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_core/core_wdata[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  852.2
   fft_q[4] (input)                     u_input/port_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  394.6
   fft_q[6] (input)                     u_input/port_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  394.9
   fft_q[9] (input)                     u_input/port_q[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  394.9
   fft_q[8] (input)                     u_input/port_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  395.0
   fft_q[10] (input)                    u_input/port_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  395.0
   htrans[1] (input)                    u_ahb/fab_addr[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1684.6
   htrans[1] (input)                    u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1693.1
   htrans[1] (input)                    u_ahb/fab_addr[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1693.5
   htrans[1] (input)                    u_ahb/fab_addr[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1693.5
   htrans[1] (input)                    u_ahb/fab_addr[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1694.3

The five worst hold endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   u_coef_store/u_coef_pipe0/q[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_coef_pipe0/q[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    7.1
   u_corr_store/u_corr_pipe0/q[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_corr_pipe0/q[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    7.4
   u_xbar/u_pair_slice/q[54]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_pi/neg_im[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    8.9
   u_corr_store/u_corr_pipe0/q[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_corr_store/u_corr_pipe0/q[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)    9.1
   u_xbar/u_pair_slice/q[51]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_engine0/u_pi/neg_im[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)    9.3
   hwdata[23] (input)                   u_ahb/fab_wdata[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   10.0
   u_ahb/hrdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[27]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.2
   hwdata[6] (input)                    u_ahb/fab_wdata[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   10.4
   hwdata[5] (input)                    u_ahb/fab_wdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   10.6
   u_cdc/u_fabric/request_addr[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.7

3. Mode shift, SS
=================

The five worst setup endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   38.8
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   62.2
   eq_neg_q[2]$_DFFE_PP_/QN (iqeq)      eq_neg_q[2] (output)                 5665.5
   u_corr_store/u_rd_slice1/q[28]$_DFFE_PP_/QN (iqeq) scan_out[4] (output)                 5728.6
   eq_neg_i[14]$_DFFE_PP_/QN (iqeq)     eq_neg_i[14] (output)                5729.6
   fft_q[4] (input)                     u_input/port_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 5747.9
   fft_q[6] (input)                     u_input/port_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 5748.3
   u_ahb/fab_write$_DFFE_PP_/QN (DLLx1_ASAP7_75t_L) scan_lockup_0/D (DLLx1_ASAP7_75t_L)  4834.4
   htrans[1] (input)                    u_ahb/fab_addr[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5575.5
   htrans[1] (input)                    u_ahb/fab_addr[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5577.1
   htrans[1] (input)                    u_ahb/fab_addr[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5577.2
   htrans[1] (input)                    u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5577.3

The five worst hold endpoints of each path group at SS:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   scan_in[6] (input)                   u_coef_store/u_coef_pipe2/q[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   14.0
   fft_index[11] (input)                u_input/port_index[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   16.2
   fft_index[4] (input)                 u_input/port_index[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   16.4
   fft_index[0] (input)                 u_input/port_index[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   20.6
   fft_index[8] (input)                 u_input/port_index[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   21.9
   scan_in[0] (input)                   u_ahb/hrdata[20]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)    8.6
   u_cdc/u_core/response_rdata[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   16.8
   u_cdc/u_core/response_rdata[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/fab_rdata[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   18.6
   u_cdc/u_core/acknowledge$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/u_ack_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   18.9
   u_cdc/u_core/reset_flag$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/u_reset_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   20.6

4. Mode shift, FF
=================

The five worst setup endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   rst_n (input)                        u_rst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  234.9
   hresetn (input)                      u_hrst_sync/stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  242.3
   u_corr_store/u_rd_slice1/q[28]$_DFFE_PP_/QN (iqeq) scan_out[4] (output)                 5813.3
   eq_neg_q[2]$_DFFE_PP_/QN (iqeq)      eq_neg_q[2] (output)                 5817.6
   scan_in[5] (input)                   u_corr_store/u_rd_slice1/q[27]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 5829.0
   eq_neg_i[14]$_DFFE_PP_/QN (iqeq)     eq_neg_i[14] (output)                5837.9
   eq_neg_i[15]$_DFFE_PP_/QN (iqeq)     eq_neg_i[15] (output)                5848.2
   u_ahb/fab_write$_DFFE_PP_/QN (DLLx1_ASAP7_75t_L) scan_lockup_0/D (DLLx1_ASAP7_75t_L)  4843.8
   htrans[1] (input)                    u_ahb/fab_addr[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5684.6
   htrans[1] (input)                    u_ahb/fab_addr[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5693.1
   htrans[1] (input)                    u_ahb/fab_addr[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5693.5
   htrans[1] (input)                    u_ahb/fab_addr[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 5693.5

The five worst hold endpoints of each path group at FF:

.. code-block:: text

   Startpoint                           Endpoint                              Slack
   -------------------------------------------------------------------------------
   fft_index[4] (input)                 u_input/port_index[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    2.3
   fft_index[11] (input)                u_input/port_index[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    3.5
   scan_in[1] (input)                   u_filter/u_sum_pos_i/g_level[5].g_group[0].b[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    6.2
   fft_index[0] (input)                 u_input/port_index[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    6.6
   scan_in[3] (input)                   u_filter/u_sum_pos_i/g_level[5].g_group[0].b[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)    7.0
   hwdata[23] (input)                   u_ahb/fab_wdata[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   10.0
   u_ahb/hrdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_ahb/hrdata[27]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.2
   hwdata[6] (input)                    u_ahb/fab_wdata[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   10.4
   hwdata[5] (input)                    u_ahb/fab_wdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   10.6
   u_cdc/u_fabric/request_addr[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cdc/u_fabric/request_wdata[14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   10.7

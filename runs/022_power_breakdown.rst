Power of run 022
================

Written by scripts/power_breakdown.py from the sign-off power report, activity and final netlist.

Sign-off figure: 73.80 mW on the workload run (615075 ns, 102512 core cycles).

By class
--------

================================  =====  ====
class                             mW     %   
================================  =====  ====
clock tree buffers                14.06  19.1
clock gates                       0.33   0.5 
register clock pins               12.42  16.8
registers                         22.85  31.0
combinational logic               16.97  23.0
SRAM macros                       7.15   9.7 
leakage                           0.02   0.0 
clock network (first three rows)  26.81  36.3
================================  =====  ====

By unit
-------

=====================  =====  =====  ===============================
unit                   flops  mW     of which register clock pins mW
=====================  =====  =====  ===============================
u_lane[*]              1808   26.27  4.30                           
clock tree             0      14.39  0.00                           
u_window               1329   8.08   1.85                           
u_shuffle              360    5.15   1.11                           
u_sequencer            885    2.39   1.12                           
u_cb0                  64     2.03   0.22                           
u_cb1                  64     2.01   0.22                           
u_cb2                  64     2.01   0.22                           
u_cb3                  64     1.99   0.22                           
u_reduction_tree       144    1.11   0.15                           
u_respreader           231    1.11   0.56                           
(logic feeding ports)  93     0.98   0.41                           
u_despreader           834    0.84   0.36                           
u_sample_writer        313    0.84   0.42                           
u_ts                   44     0.74   0.15                           
u_ss0                  48     0.70   0.17                           
u_llr_formatter        422    0.54   0.13                           
u_ss1                  48     0.48   0.17                           
u_accumulator          71     0.44   0.07                           
u_reg_port             109    0.38   0.18                           
u_scrambler            111    0.38   0.18                           
u_slicer               295    0.37   0.09                           
u_solver_update        168    0.35   0.01                           
u_desc_store           194    0.15   0.08                           
u_tap_bank             640    0.02   0.00                           
u_core_reset           2      0.01   0.01                           
u_reciprocal           126    0.01   0.00                           
u_ctrl_reset           2      0.00   0.00                           
(fill and taps)        0      0.00   0.00                           
=====================  =====  =====  ===============================

Clock gates
-----------

==================================  ===========  =====  =======
gate                                enable duty  flops  flop mW
==================================  ===========  =====  =======
u_accumulator.u_engine_gate         0.280        71     0.205  
u_desc_store.u_slot0_gate           0.000        60     0.000  
u_desc_store.u_slot1_gate           0.000        60     0.000  
u_desc_store.u_word0_gate           0.000        32     0.000  
u_desc_store.u_word1_gate           0.000        10     0.000  
u_desc_store.u_word2_gate           0.000        9      0.000  
u_despreader.u_control_gate         0.008        436    0.027  
u_despreader.u_path_gate            0.242        312    0.502  
u_despreader.u_write_gate           0.052        66     0.031  
u_lane[0].u_mac.u_accumulator_gate  0.599        48     0.279  
u_lane[0].u_mac.u_gate              0.896        130    1.292  
u_lane[0].u_mac.u_result_gate       0.271        48     0.194  
u_lane[1].u_mac.u_accumulator_gate  0.509        48     0.242  
u_lane[1].u_mac.u_gate              0.805        130    1.168  
u_lane[1].u_mac.u_result_gate       0.271        48     0.190  
u_lane[2].u_mac.u_accumulator_gate  0.599        48     0.277  
u_lane[2].u_mac.u_gate              0.894        130    1.389  
u_lane[2].u_mac.u_result_gate       0.271        48     0.196  
u_lane[3].u_mac.u_accumulator_gate  0.539        48     0.250  
u_lane[3].u_mac.u_gate              0.835        130    1.240  
u_lane[3].u_mac.u_result_gate       0.271        48     0.193  
u_lane[4].u_mac.u_accumulator_gate  0.599        48     0.275  
u_lane[4].u_mac.u_gate              0.894        130    1.269  
u_lane[4].u_mac.u_result_gate       0.271        48     0.196  
u_lane[5].u_mac.u_accumulator_gate  0.569        48     0.259  
u_lane[5].u_mac.u_gate              0.864        130    1.204  
u_lane[5].u_mac.u_result_gate       0.271        48     0.189  
u_lane[6].u_mac.u_accumulator_gate  0.599        48     0.275  
u_lane[6].u_mac.u_gate              0.894        130    1.309  
u_lane[6].u_mac.u_result_gate       0.271        48     0.194  
u_lane[7].u_mac.u_accumulator_gate  0.599        48     0.272  
u_lane[7].u_mac.u_gate              0.894        130    1.303  
u_lane[7].u_mac.u_result_gate       0.271        48     0.195  
u_llr_formatter.u_block_gate        0.091        200    0.119  
u_llr_formatter.u_pipe_gate         0.090        222    0.239  
u_reciprocal.u_recip_gate           0.007        126    0.007  
u_reduction_tree.u_gate             0.297        144    0.637  
u_respreader.u_rebuild_gate         0.602        177    0.675  
u_sample_writer.g_head[0].u_gate    0.000        64     0.007  
u_sample_writer.g_head[1].u_gate    0.000        64     0.007  
u_sample_writer.g_head[2].u_gate    0.000        64     0.007  
u_scrambler.u_seek_gate             0.007        59     0.006  
u_sequencer.g_rebuilt[0].u_gate     0.030        20     0.012  
u_sequencer.g_rebuilt[1].u_gate     0.030        20     0.013  
u_sequencer.g_rebuilt[2].u_gate     0.030        20     0.013  
u_sequencer.g_rebuilt[3].u_gate     0.030        20     0.013  
u_sequencer.u_acc_gate              0.325        91     0.244  
u_sequencer.u_desc_gate             0.000        78     0.000  
u_sequencer.u_drain_gate            0.104        297    0.200  
u_sequencer.u_noise_gate            0.000        29     0.000  
u_sequencer.u_solve_gate            0.084        57     0.033  
u_shuffle.u_gate                    0.878        350    3.544  
u_slicer.u_pipe_gate                0.123        166    0.221  
u_slicer.u_setup_gate               0.002        125    0.003  
u_solver_update.g_branch[0].u_gate  0.000        14     0.000  
u_solver_update.g_branch[1].u_gate  0.000        14     0.000  
u_solver_update.g_branch[2].u_gate  0.000        14     0.000  
u_solver_update.g_branch[3].u_gate  0.000        14     0.000  
u_solver_update.u_gate              0.022        112    0.022  
u_tap_bank.g_tap[0].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[10].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[11].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[12].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[13].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[14].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[15].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[16].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[17].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[18].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[19].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[1].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[20].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[21].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[22].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[23].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[24].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[25].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[26].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[27].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[28].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[29].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[2].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[30].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[31].u_gate         0.000        20     0.001  
u_tap_bank.g_tap[3].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[4].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[5].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[6].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[7].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[8].u_gate          0.000        20     0.001  
u_tap_bank.g_tap[9].u_gate          0.000        20     0.001  
u_window.g_fifo[0].u_gate           0.110        128    0.265  
u_window.g_fifo[2].u_gate           0.110        128    0.266  
u_window.g_fifo[4].u_gate           0.110        128    0.266  
u_window.g_tail[0].u_gate           0.000        64     0.138  
u_window.g_tail[1].u_gate           0.000        64     0.138  
u_window.g_tail[2].u_gate           0.000        64     0.138  
u_window.g_tail[3].u_gate           0.000        64     0.138  
u_window.u_window_gate              0.684        640    5.399  
(ungated clk)                       1            1103   7.687  
(ungated ctrl_clk)                  1            85     0.185  
==================================  ===========  =====  =======

Cells added after synthesis
---------------------------

=========================================  =====  =====
cause, from the cell's name                cells  mW   
=========================================  =====  =====
rebuffering in placement and setup repair  5580   1.74 
clock tree                                 1689   13.19
reset distribution                         1171   0.00 
spare cells                                1023   0.82 
design rules, fanout                       582    0.14 
setup repair, rebuilt logic                442    0.05 
other                                      282    0.86 
port buffers and input diodes              271    0.02 
hold repair                                213    0.01 
port buffers                               61     0.02 
design rules, slew                         16     0.00 
design rules, capacitance                  5      0.00 
control clock insertion delay              4      0.01 
scan lockup latches                        2      0.00 
=========================================  =====  =====

Registers by clock and enable
-----------------------------

=============  ===================  =====  =======================  =====================  =====
clock          enable in synthesis  flops  clock edges a clk cycle  Q toggles a clk cycle  mW   
=============  ===================  =====  =======================  =====================  =====
behind a gate  with enable          2160   0.129                    0.0089                 1.95 
behind a gate  without enable       5185   0.410                    0.1582                 25.46
free clock     with enable          494    0.929                    0.0365                 3.02 
free clock     without enable       694    0.965                    0.0414                 4.85 
=============  ===================  =====  =======================  =====================  =====

SRAM macros
-----------

=====  =====  ======  =========  ==========  ==============  ===========
macro  reads  writes  read duty  write duty  from counts mW  sign-off mW
=====  =====  ======  =========  ==========  ==============  ===========
u_cb0  16896  1024    0.165      0.010       1.469           1.523      
u_cb1  16896  1024    0.165      0.010       1.469           1.524      
u_cb2  16896  768     0.165      0.007       1.443           1.504      
u_cb3  16896  768     0.165      0.007       1.443           1.504      
u_ss0  4608   1152    0.045      0.011       0.374           0.415      
u_ss1  1152   1152    0.011      0.011       0.162           0.204      
u_ts   5232   1632    0.051      0.016       0.450           0.477      
all                                          6.81            7.15       
=====  =====  ======  =========  ==========  ==============  ===========

Energies at the typical corner: RM_IHPSG13_1P_256x48_c2_bm_bist 37.8 pJ a read and 48.4 pJ a write, RM_IHPSG13_1P_256x64_c2_bm_bist 49.6 pJ a read and 63.4 pJ a write.


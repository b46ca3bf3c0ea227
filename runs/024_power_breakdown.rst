Power of run 024
================

Written by scripts/power_breakdown.py from the sign-off power report, activity and final netlist.

Sign-off figure: 72.79 mW on the workload run (615075 ns, 102512 core cycles).

By class
--------

================================  =====  ====
class                             mW     %   
================================  =====  ====
clock tree buffers                13.45  18.5
clock gates                       0.33   0.5 
register clock pins               12.43  17.1
registers                         22.53  30.9
combinational logic               16.89  23.2
SRAM macros                       7.15   9.8 
leakage                           0.02   0.0 
clock network (first three rows)  26.21  36.0
================================  =====  ====

By unit
-------

=====================  =====  =====  ===============================
unit                   flops  mW     of which register clock pins mW
=====================  =====  =====  ===============================
u_lane[*]              1808   25.73  4.30                           
clock tree             0      13.78  0.00                           
u_window               1329   8.14   1.85                           
u_shuffle              360    5.29   1.11                           
u_sequencer            889    2.37   1.13                           
u_cb0                  64     2.01   0.22                           
u_cb3                  64     2.01   0.22                           
u_cb1                  64     2.00   0.22                           
u_cb2                  64     1.98   0.22                           
u_respreader           231    1.11   0.56                           
u_reduction_tree       144    1.10   0.15                           
(logic feeding ports)  93     0.99   0.41                           
u_despreader           834    0.84   0.36                           
u_sample_writer        313    0.84   0.42                           
u_ts                   44     0.74   0.15                           
u_ss0                  48     0.70   0.17                           
u_llr_formatter        422    0.54   0.13                           
u_ss1                  48     0.48   0.17                           
u_accumulator          71     0.47   0.07                           
u_scrambler            111    0.38   0.18                           
u_reg_port             109    0.38   0.18                           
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
u_accumulator.u_engine_gate         0.280        71     0.204  
u_desc_store.u_slot0_gate           0.000        60     0.000  
u_desc_store.u_slot1_gate           0.000        60     0.000  
u_desc_store.u_word0_gate           0.000        32     0.000  
u_desc_store.u_word1_gate           0.000        10     0.000  
u_desc_store.u_word2_gate           0.000        9      0.000  
u_despreader.u_control_gate         0.008        436    0.027  
u_despreader.u_path_gate            0.242        312    0.504  
u_despreader.u_write_gate           0.052        66     0.031  
u_lane[0].u_mac.u_accumulator_gate  0.599        48     0.279  
u_lane[0].u_mac.u_gate              0.896        130    1.266  
u_lane[0].u_mac.u_result_gate       0.271        48     0.198  
u_lane[1].u_mac.u_accumulator_gate  0.509        48     0.242  
u_lane[1].u_mac.u_gate              0.805        130    1.158  
u_lane[1].u_mac.u_result_gate       0.271        48     0.191  
u_lane[2].u_mac.u_accumulator_gate  0.599        48     0.276  
u_lane[2].u_mac.u_gate              0.894        130    1.263  
u_lane[2].u_mac.u_result_gate       0.271        48     0.199  
u_lane[3].u_mac.u_accumulator_gate  0.539        48     0.254  
u_lane[3].u_mac.u_gate              0.835        130    1.170  
u_lane[3].u_mac.u_result_gate       0.271        48     0.196  
u_lane[4].u_mac.u_accumulator_gate  0.599        48     0.275  
u_lane[4].u_mac.u_gate              0.894        130    1.264  
u_lane[4].u_mac.u_result_gate       0.271        48     0.197  
u_lane[5].u_mac.u_accumulator_gate  0.569        48     0.261  
u_lane[5].u_mac.u_gate              0.864        130    1.263  
u_lane[5].u_mac.u_result_gate       0.271        48     0.187  
u_lane[6].u_mac.u_accumulator_gate  0.599        48     0.274  
u_lane[6].u_mac.u_gate              0.894        130    1.232  
u_lane[6].u_mac.u_result_gate       0.271        48     0.194  
u_lane[7].u_mac.u_accumulator_gate  0.599        48     0.271  
u_lane[7].u_mac.u_gate              0.894        130    1.224  
u_lane[7].u_mac.u_result_gate       0.271        48     0.193  
u_llr_formatter.u_block_gate        0.091        200    0.118  
u_llr_formatter.u_pipe_gate         0.090        222    0.241  
u_reciprocal.u_recip_gate           0.007        126    0.007  
u_reduction_tree.u_gate             0.297        144    0.603  
u_respreader.u_rebuild_gate         0.602        177    0.677  
u_sample_writer.g_head[0].u_gate    0.000        64     0.007  
u_sample_writer.g_head[1].u_gate    0.000        64     0.007  
u_sample_writer.g_head[2].u_gate    0.000        64     0.007  
u_scrambler.u_seek_gate             0.007        59     0.006  
u_sequencer.g_rebuilt[0].u_gate     0.030        20     0.012  
u_sequencer.g_rebuilt[1].u_gate     0.030        20     0.013  
u_sequencer.g_rebuilt[2].u_gate     0.030        20     0.012  
u_sequencer.g_rebuilt[3].u_gate     0.030        20     0.013  
u_sequencer.u_acc_gate              0.325        91     0.242  
u_sequencer.u_desc_gate             0.000        78     0.000  
u_sequencer.u_drain_gate            0.104        297    0.201  
u_sequencer.u_noise_gate            0.000        29     0.000  
u_sequencer.u_solve_gate            0.084        57     0.033  
u_shuffle.u_gate                    0.878        350    3.629  
u_slicer.u_pipe_gate                0.123        166    0.220  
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
u_window.g_fifo[2].u_gate           0.110        128    0.265  
u_window.g_fifo[4].u_gate           0.110        128    0.266  
u_window.g_tail[0].u_gate           0.000        64     0.139  
u_window.g_tail[1].u_gate           0.000        64     0.139  
u_window.g_tail[2].u_gate           0.000        64     0.139  
u_window.g_tail[3].u_gate           0.000        64     0.139  
u_window.u_window_gate              0.684        640    5.390  
(ungated clk)                       1            1107   7.650  
(ungated ctrl_clk)                  1            85     0.185  
==================================  ===========  =====  =======

Cells added after synthesis
---------------------------

=========================================  =====  =====
cause, from the cell's name                cells  mW   
=========================================  =====  =====
rebuffering in placement and setup repair  5577   1.81 
clock tree                                 1651   12.48
reset distribution                         1171   0.00 
spare cells                                1023   0.81 
design rules, fanout                       618    0.17 
setup repair, rebuilt logic                439    0.04 
other                                      357    0.96 
port buffers and input diodes              271    0.02 
hold repair                                227    0.01 
port buffers                               61     0.01 
design rules, slew                         22     0.00 
control clock insertion delay              3      0.01 
scan lockup latches                        3      0.00 
design rules, capacitance                  2      0.00 
=========================================  =====  =====

Registers by clock and enable
-----------------------------

=============  ===================  =====  =======================  =====================  =====
clock          enable in synthesis  flops  clock edges a clk cycle  Q toggles a clk cycle  mW   
=============  ===================  =====  =======================  =====================  =====
behind a gate  with enable          2160   0.129                    0.0089                 1.95 
behind a gate  without enable       5185   0.410                    0.1582                 25.18
free clock     with enable          498    0.930                    0.0362                 3.05 
free clock     without enable       694    0.965                    0.0414                 4.79 
=============  ===================  =====  =======================  =====================  =====

SRAM macros
-----------

=====  =====  ======  =========  ==========  ==============  ===========
macro  reads  writes  read duty  write duty  from counts mW  sign-off mW
=====  =====  ======  =========  ==========  ==============  ===========
u_cb0  16896  1024    0.165      0.010       1.469           1.523      
u_cb1  16896  1024    0.165      0.010       1.469           1.523      
u_cb2  16896  768     0.165      0.007       1.443           1.504      
u_cb3  16896  768     0.165      0.007       1.443           1.504      
u_ss0  4608   1152    0.045      0.011       0.374           0.415      
u_ss1  1152   1152    0.011      0.011       0.162           0.204      
u_ts   5232   1632    0.051      0.016       0.450           0.477      
all                                          6.81            7.15       
=====  =====  ======  =========  ==========  ==============  ===========

Energies at the typical corner: RM_IHPSG13_1P_256x48_c2_bm_bist 37.8 pJ a read and 48.4 pJ a write, RM_IHPSG13_1P_256x64_c2_bm_bist 49.6 pJ a read and 63.4 pJ a write.


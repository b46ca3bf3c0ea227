Power of run 014
================

Written by scripts/power_breakdown.py from the sign-off power report, activity and final netlist.

Sign-off figure: 73.26 mW on the workload run (731994 ns, 102491 core cycles).

By class
--------

================================  =====  ====
class                             mW     %   
================================  =====  ====
clock tree buffers                15.25  20.8
clock gates                       0.28   0.4 
register clock pins               14.76  20.1
registers                         22.62  30.9
combinational logic               14.33  19.6
SRAM macros                       6.01   8.2 
leakage                           0.02   0.0 
clock network (first three rows)  30.29  41.3
================================  =====  ====

By unit
-------

=====================  =====  =====  ===============================
unit                   flops  mW     of which register clock pins mW
=====================  =====  =====  ===============================
u_lane[*]              1808   21.98  3.62                           
clock tree             0      15.53  0.00                           
u_window               1329   6.72   1.55                           
u_shuffle              360    4.53   0.93                           
u_sequencer            708    3.46   1.68                           
u_despreader           834    3.29   1.76                           
u_cb0                  64     1.71   0.19                           
u_cb1                  64     1.71   0.19                           
u_cb2                  64     1.70   0.19                           
u_cb3                  64     1.67   0.19                           
u_slicer               291    1.62   0.85                           
u_llr_formatter        422    1.37   0.65                           
u_respreader           231    1.27   0.68                           
u_reduction_tree       144    1.00   0.13                           
(logic feeding ports)  93     0.84   0.35                           
u_reciprocal           126    0.69   0.37                           
u_ts                   44     0.63   0.13                           
u_scrambler            111    0.62   0.33                           
u_accumulator          71     0.61   0.21                           
u_sample_writer        295    0.60   0.30                           
u_ss0                  48     0.59   0.14                           
u_ss1                  48     0.40   0.14                           
u_reg_port             109    0.35   0.17                           
u_solver_update        168    0.31   0.01                           
u_desc_store           180    0.05   0.03                           
u_tap_bank             640    0.02   0.00                           
u_core_reset           2      0.01   0.01                           
u_ctrl_reset           2      0.00   0.00                           
(fill and taps)        0      0.00   0.00                           
=====================  =====  =====  ===============================

Clock gates
-----------

==================================  ===========  =====  =======
gate                                enable duty  flops  flop mW
==================================  ===========  =====  =======
u_desc_store.u_slot0_gate           0.000        60     0.000  
u_desc_store.u_slot1_gate           0.000        60     0.000  
u_desc_store.u_word0_gate           0.000        32     0.000  
u_desc_store.u_word1_gate           0.000        10     0.000  
u_desc_store.u_word2_gate           0.000        9      0.000  
u_despreader.u_path_gate            0.242        311    0.420  
u_lane[0].u_mac.u_accumulator_gate  0.599        48     0.237  
u_lane[0].u_mac.u_gate              0.897        130    1.077  
u_lane[0].u_mac.u_result_gate       0.271        48     0.167  
u_lane[1].u_mac.u_accumulator_gate  0.510        48     0.206  
u_lane[1].u_mac.u_gate              0.805        130    1.002  
u_lane[1].u_mac.u_result_gate       0.271        48     0.164  
u_lane[2].u_mac.u_accumulator_gate  0.599        48     0.230  
u_lane[2].u_mac.u_gate              0.895        130    1.050  
u_lane[2].u_mac.u_result_gate       0.271        48     0.163  
u_lane[3].u_mac.u_accumulator_gate  0.540        48     0.210  
u_lane[3].u_mac.u_gate              0.835        130    1.007  
u_lane[3].u_mac.u_result_gate       0.271        48     0.159  
u_lane[4].u_mac.u_accumulator_gate  0.599        48     0.233  
u_lane[4].u_mac.u_gate              0.895        130    1.078  
u_lane[4].u_mac.u_result_gate       0.271        48     0.171  
u_lane[5].u_mac.u_accumulator_gate  0.569        48     0.221  
u_lane[5].u_mac.u_gate              0.865        130    1.015  
u_lane[5].u_mac.u_result_gate       0.271        48     0.162  
u_lane[6].u_mac.u_accumulator_gate  0.599        48     0.234  
u_lane[6].u_mac.u_gate              0.895        130    1.065  
u_lane[6].u_mac.u_result_gate       0.271        48     0.173  
u_lane[7].u_mac.u_accumulator_gate  0.599        48     0.229  
u_lane[7].u_mac.u_gate              0.895        130    1.045  
u_lane[7].u_mac.u_result_gate       0.271        48     0.181  
u_llr_formatter.u_pipe_gate         0.090        222    0.204  
u_reduction_tree.u_gate             0.297        144    0.588  
u_sample_writer.g_head[0].u_gate    0.000        64     0.006  
u_sample_writer.g_head[1].u_gate    0.000        64     0.006  
u_sample_writer.g_head[2].u_gate    0.000        64     0.006  
u_sequencer.g_rebuilt[0].u_gate     0.030        20     0.010  
u_sequencer.g_rebuilt[1].u_gate     0.030        20     0.011  
u_sequencer.g_rebuilt[2].u_gate     0.030        20     0.010  
u_sequencer.g_rebuilt[3].u_gate     0.030        20     0.011  
u_sequencer.u_desc_gate             0.000        58     0.000  
u_shuffle.u_gate                    0.878        350    3.263  
u_solver_update.g_branch[0].u_gate  0.000        14     0.000  
u_solver_update.g_branch[1].u_gate  0.000        14     0.000  
u_solver_update.g_branch[2].u_gate  0.000        14     0.000  
u_solver_update.g_branch[3].u_gate  0.000        14     0.000  
u_solver_update.u_gate              0.022        112    0.019  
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
u_window.g_fifo[0].u_gate           0.110        128    0.222  
u_window.g_fifo[2].u_gate           0.110        128    0.223  
u_window.g_fifo[4].u_gate           0.110        128    0.224  
u_window.g_tail[0].u_gate           0.000        64     0.117  
u_window.g_tail[1].u_gate           0.000        64     0.117  
u_window.g_tail[2].u_gate           0.000        64     0.117  
u_window.g_tail[3].u_gate           0.000        64     0.117  
u_window.u_window_gate              0.684        640    4.481  
(ungated clk)                       1            2811   15.527 
(ungated ctrl_clk)                  1            85     0.185  
==================================  ===========  =====  =======

Cells added after synthesis
---------------------------

=============================  =====  =====
cause, from the cell's name    cells  mW   
=============================  =====  =====
setup repair, buffers          5373   1.37 
clock tree                     1428   15.24
reset distribution             1171   0.00 
spare cells                    1023   0.69 
design rules, fanout           638    0.17 
setup repair, rebuilt logic    564    0.10 
hold repair                    415    0.01 
port buffers and input diodes  270    0.01 
port buffers                   61     0.02 
design rules, slew             33     0.04 
control clock insertion delay  2      0.01 
scan lockup latches            2      0.00 
=============================  =====  =====

Registers by clock and enable
-----------------------------

=============  ===================  =====  =======================  =====================  =====
clock          enable in synthesis  flops  clock edges a clk cycle  Q toggles a clk cycle  mW   
=============  ===================  =====  =======================  =====================  =====
behind a gate  with enable          527    0.176                    0.0149                 0.56 
behind a gate  without enable       4897   0.423                    0.1687                 21.10
free clock     with enable          1955   0.984                    0.0153                 10.25
free clock     without enable       941    0.976                    0.0414                 5.47 
=============  ===================  =====  =======================  =====================  =====

SRAM macros
-----------

=====  =====  ======  =========  ==========  ==============  ===========
macro  reads  writes  read duty  write duty  from counts mW  sign-off mW
=====  =====  ======  =========  ==========  ==============  ===========
u_cb0  16896  1024    0.165      0.010       1.234           1.281      
u_cb1  16896  1024    0.165      0.010       1.234           1.280      
u_cb2  16896  768     0.165      0.007       1.212           1.264      
u_cb3  16896  768     0.165      0.007       1.212           1.265      
u_ss0  4608   1152    0.045      0.011       0.314           0.349      
u_ss1  1152   1152    0.011      0.011       0.136           0.172      
u_ts   5196   1632    0.051      0.016       0.376           0.399      
all                                          5.72            6.01       
=====  =====  ======  =========  ==========  ==============  ===========

Energies at the typical corner: RM_IHPSG13_1P_256x48_c2_bm_bist 37.8 pJ a read and 48.4 pJ a write, RM_IHPSG13_1P_256x64_c2_bm_bist 49.6 pJ a read and 63.4 pJ a write.


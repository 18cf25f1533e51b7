s1: worst paths (sign-off's timing reports, run s1)
===================================================

The worst hold path ends on a flop whose clock pin is reached from its leaf
buffer (clkbuf_4_7__f of delay stage 2, segment 4, fanout 10) through 85 ps
of wire with a 256 ps slew: the routed leaf net is far longer than the
placement estimate that the branch balance used. The same routed clock
nets give the 105 ps skew of run f3. The worst setup path runs from the
context word register to the GCC framer's stage 1; its launch clock arrives
at 314.1 ps and its capture clock at 248.5 ps, so 65.6 ps of the routed
skew lands on it (excerpts below, lines cut at 130 characters).

Worst setup path of core_clk, mode func, SS (excerpt of timing/func/SS/setup.rpt):

.. code-block:: text

   
   Startpoint: context_s2[69]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.5045    0.0161    0.0045    0.0045 ^ core_clk (in)
        2   22.6031    0.0149    0.0239    0.0284 ^ core_clk_port_buffer9998/Y (BUFx24_ASAP7_75t_SL)
        1    2.6721    0.0148    0.0589    0.0873 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        2   20.9801    0.0237    0.0223    0.1096 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        3   12.1813    0.0212    0.0388    0.1483 ^ clkbuf_1_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4   11.0268    0.0201    0.0310    0.1794 ^ clkbuf_2_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4   21.1452    0.0287    0.0342    0.2135 ^ clkbuf_4_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        7   25.2168    0.0186    0.0349    0.2484 ^ clkbuf_6_4__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        6    7.8899    0.0226    0.0644    0.3129 ^ clkbuf_leaf_580_core_clk_regs/Y (BUFx8_ASAP7_75t_SL)
                       0.0228    0.0012    0.3141 ^ context_s2[69]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    4.0858    0.0628    0.0843    0.3984 ^ context_s2[69]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5   13.7670    0.0327    0.0289    0.4273 ^ place7658/Y (BUFx6f_ASAP7_75t_SL)
        4    3.8536    0.0142    0.0364    0.4636 ^ place7657/Y (BUFx6f_ASAP7_75t_L)
        1    1.2681    0.0233    0.0163    0.4800 v _41350_/Y (NOR3x1_ASAP7_75t_SL)
        5   19.3808    0.0396    0.0288    0.5088 v place6100/Y (BUFx6f_ASAP7_75t_L)
        4    3.4329    0.0137    0.0517    0.5606 v place6099/Y (BUFx6f_ASAP7_75t_L)
        2    1.8700    0.0409    0.0201    0.5807 ^ _43387_/Y (OAI21x1_ASAP7_75t_L)
        2    5.2166    0.0367    0.0401    0.6208 ^ place5967/Y (BUFx2_ASAP7_75t_L)
        2    4.8621    0.0561    0.0300    0.6508 v _43388_/Y (AOI21x1_ASAP7_75t_L)
        2    1.9400    0.0164    0.0377    0.6885 v place5834/Y (BUFx2_ASAP7_75t_L)
        1    1.0999    0.0412    0.0179    0.7064 ^ _43784_/Y (NAND3x1_ASAP7_75t_L)
        2    2.6075    0.0296    0.0175    0.7239 v _43785_/Y (NAND2x1_ASAP7_75t_SL)
        1    0.9764    0.0284    0.0136    0.7375 ^ _43786_/Y (OAI21x1_ASAP7_75t_L)
        1    1.1843    0.0202    0.0141    0.7516 v _43788_/Y (OAI21x1_ASAP7_75t_L)
        2   11.4198    0.1244    0.0527    0.8043 ^ _43796_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.0797    0.0434    0.0197    0.8240 v _43797_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.2389    0.0316    0.0179    0.8419 ^ _43802_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.3658    0.0314    0.0150    0.8569 v _43833_/Y (NOR2x1_ASAP7_75t_SL)
        2    8.6711    0.0198    0.0246    0.8816 v place4887/Y (BUFx6f_ASAP7_75t_SL)
        2    1.8431    0.0222    0.0221    0.9037 ^ _43834_/Y (NAND2x2_ASAP7_75t_SL)
        2    2.4035    0.0432    0.0144    0.9181 v _43836_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.9610    0.0111    0.0237    0.9418 v rebuffer10286/Y (BUFx6f_ASAP7_75t_SL)
        5    4.5428    0.0605    0.0266    0.9683 ^ _43883_/Y (AOI21x1_ASAP7_75t_SL)
        1    1.9835    0.0355    0.0246    0.9929 v _43884_/Y (NOR2x1_ASAP7_75t_SL)
        4    3.8954    0.0301    0.0178    1.0107 ^ _43890_/Y (NOR2x2_ASAP7_75t_SL)
        2    1.3847    0.0228    0.0179    1.0286 v _43894_/Y (NOR2x1_ASAP7_75t_SL)
        2    3.8842    0.0231    0.0320    1.0606 v _43901_/Y (AO21x2_ASAP7_75t_SL)
        3    3.9349    0.0276    0.0180    1.0786 ^ _43953_/Y (NOR2x2_ASAP7_75t_SL)
        6   10.1282    0.0166    0.0203    1.0989 ^ place4572/Y (BUFx12f_ASAP7_75t_SL)
        2    3.7722    0.0240    0.0327    1.1316 ^ rebuffer14565/Y (BUFx2_ASAP7_75t_SL)
        6    7.6125    0.0135    0.0198    1.1513 ^ place4571/Y (BUFx12f_ASAP7_75t_SL)
        1    1.2221    0.0232    0.0105    1.1618 v _44149_/Y (NOR2x2_ASAP7_75t_SL)
        1    9.5037    0.1051    0.0470    1.2088 ^ _44150_/Y (AOI21x1_ASAP7_75t_SL)
                       0.1080    0.0100    1.2188 ^ u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[22]$_DFF_P_/D (SDFHx1_ASAP7
                                           1.2188   data arrival time
   
                                 1.0000    1.0000   clock core_clk (rise edge)
                                 0.0000    1.0000   clock source latency
        1    1.9568    0.0146    0.0032    1.0032 ^ core_clk (in)
        2   21.4163    0.0148    0.0213    1.0245 ^ core_clk_port_buffer9998/Y (BUFx24_ASAP7_75t_SL)
        1    2.0787    0.0141    0.0507    1.0752 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        2   20.4128    0.0232    0.0199    1.0950 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        2   13.5753    0.0228    0.0309    1.1259 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4   19.4129    0.0287    0.0351    1.1610 ^ clkbuf_2_3_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        4   14.8228    0.0239    0.0333    1.1942 ^ clkbuf_4_12_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        9   13.4084    0.0177    0.0253    1.2196 ^ clkbuf_6_49__f_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        9    6.1923    0.0167    0.0285    1.2481 ^ clkbuf_leaf_105_core_clk_regs/Y (BUFx8_ASAP7_75t_SL)
                       0.0167    0.0004    1.2485 ^ u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[22]$_DFF_P_/CLK (SDFHx1_ASA
                                -0.0300    1.2185   clock uncertainty
                                 0.0146    1.2331   clock reconvergence pessimism
                                -0.0381    1.1949   library setup time
                                           1.1949   data required time
   -------------------------------------------------------------------------------------
                                           1.1949   data required time
                                          -1.2188   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0239   slack (VIOLATED)

Worst hold path of core_clk, mode func, FF (excerpt of timing/func/FF/hold.rpt):

.. code-block:: text

   
   Startpoint: u_delay_pipe.g_stage[1].data[523]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_delay_pipe.g_stage[2].data[523]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4593    0.0083    0.0020    0.0020 ^ core_clk (in)
        2   22.3975    0.0096    0.0135    0.0156 ^ core_clk_port_buffer9998/Y (BUFx24_ASAP7_75t_SL)
        2   15.9198    0.0145    0.0441    0.0597 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       13   53.8087    0.0240    0.0207    0.0804 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   14.6355    0.0182    0.0423    0.1227 ^ clkbuf_leaf_1_core_clk/Y (BUFx8_ASAP7_75t_SL)
        1    2.4231    0.0073    0.0151    0.1378 ^ u_delay_pipe.g_stage[1].g_segment[4].u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_
       16   39.9337    0.0224    0.0146    0.1524 ^ clkbuf_0_u_delay_pipe.g_stage[1].g_segment[4].gated_clk/Y (BUFx16f_ASAP7_75t_S
        8    6.4986    0.0085    0.0191    0.1715 ^ clkbuf_4_14__f_u_delay_pipe.g_stage[1].g_segment[4].gated_clk/Y (BUFx16f_ASAP7
                       0.0086    0.0005    0.1720 ^ u_delay_pipe.g_stage[1].data[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2933    0.0143    0.0301    0.2021 ^ u_delay_pipe.g_stage[1].data[523]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5850    0.0050    0.0112    0.2133 ^ hold_hold11092/Y (BUFx2_ASAP7_75t_L)
        1    0.4855    0.0040    0.0034    0.2167 v _51642_/Y (INVx1_ASAP7_75t_L)
        1    0.6042    0.0045    0.0094    0.2261 v hold_hold11093/Y (BUFx2_ASAP7_75t_L)
                       0.0045    0.0000    0.2261 v u_delay_pipe.g_stage[2].data[523]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2261   data arrival time
   
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9978    0.0090    0.0027    0.0027 ^ core_clk (in)
        2   23.5851    0.0097    0.0151    0.0178 ^ core_clk_port_buffer9998/Y (BUFx24_ASAP7_75t_SL)
        2   17.1075    0.0152    0.0511    0.0690 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       13   56.2884    0.0249    0.0237    0.0927 ^ clkbuf_1_0__f_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        4   19.1111    0.0209    0.0381    0.1308 ^ clkbuf_leaf_11_core_clk/Y (BUFx8_ASAP7_75t_SL)
        1    3.0725    0.0082    0.0187    0.1495 ^ u_delay_pipe.g_stage[2].g_segment[4].u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_
        8   22.9405    0.0144    0.0140    0.1635 ^ clkbuf_0_u_delay_pipe.g_stage[2].g_segment[4].gated_clk/Y (BUFx16f_ASAP7_75t_S
        2    6.1171    0.0099    0.0227    0.1862 ^ clkbuf_3_3_0_u_delay_pipe.g_stage[2].g_segment[4].gated_clk/Y (BUFx12_ASAP7_75
       10   30.7452    0.0071    0.0133    0.1995 ^ clkbuf_4_7__f_u_delay_pipe.g_stage[2].g_segment[4].gated_clk/Y (BUFx16f_ASAP7_
                       0.2563    0.0851    0.2847 ^ u_delay_pipe.g_stage[2].data[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2927   clock uncertainty
                                -0.0123    0.2804   clock reconvergence pessimism
                                 0.0142    0.2946   library hold time
                                           0.2946   data required time
   -------------------------------------------------------------------------------------
                                           0.2946   data required time
                                          -0.2261   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0685   slack (VIOLATED)

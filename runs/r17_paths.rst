r17_paths: worst paths of release 1.1
=====================================

Release 1.1 is database ``base_eco11`` of run r17 (flow of commit
``8711a78``, :doc:`r15_eco11`). The three paths below are copied from
sign-off's own reports of the ``--release`` run of r17 (``signoff run
signoff/ccp_eco.toml --release``), files ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``. Each is the first path of its report, printed by
``report_checks -format full_clock_expanded`` with slew, capacitance and
fanout, in ns and fF.

Worst setup path, func, SS
--------------------------

The path stays in the statistics unit. It runs from a plain addend register
on a free-running leaf through an OR gate, nine majority gates, nine more OR
gates, a buffer, an XOR and an AND into an accumulator entry of plain slot
7, and every cell on it is already SLVT. The entry's clock passes its
group's clock gate and arrives 63.9 ps earlier than the launching
register's (362.5 against 426.4 ps from the edge), which the path loses::

    Startpoint: u_stats.plain_addend[252]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_stats.g_plain[7].g_group[0].entry_value[35]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.0097    0.1223    0.0546    0.0546 ^ clk (in)
         1    5.3178    0.0202    0.0484    0.1030 ^ delaybuf_39_clk/Y (BUFx12_ASAP7_75t_L)
         1    4.1470    0.0135    0.0311    0.1341 ^ delaybuf_40_clk/Y (BUFx12_ASAP7_75t_L)
         1    4.2630    0.0135    0.0280    0.1622 ^ delaybuf_41_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.4681    0.0108    0.0265    0.1887 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
         2   13.1408    0.0238    0.0298    0.2185 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2    9.0823    0.0194    0.0363    0.2549 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2   11.7347    0.0228    0.0341    0.2889 ^ clkbuf_2_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2   12.1177    0.0231    0.0403    0.3292 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        10   27.6597    0.0404    0.0432    0.3723 ^ clkbuf_4_12_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        40   26.5252    0.0382    0.0506    0.4229 ^ clkbuf_leaf_68_clk_regs/Y (BUFx12_ASAP7_75t_L)
                        0.0392    0.0035    0.4264 ^ u_stats.plain_addend[252]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         4    2.7483    0.0204    0.0490    0.4754 v u_stats.plain_addend[252]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         2    2.1218    0.0199    0.0270    0.5023 v _109918_/Y (OR2x2_ASAP7_75t_SL)
         2    2.0231    0.0182    0.0300    0.5323 v _109919_/Y (MAJx2_ASAP7_75t_SL)
         2    2.8127    0.0224    0.0315    0.5638 v _109920_/Y (MAJx2_ASAP7_75t_SL)
         2    2.5206    0.0211    0.0319    0.5957 v _109921_/Y (MAJx2_ASAP7_75t_SL)
         2    2.4684    0.0210    0.0316    0.6273 v _109922_/Y (MAJx2_ASAP7_75t_SL)
         2    2.1051    0.0197    0.0304    0.6576 v _109923_/Y (MAJx2_ASAP7_75t_SL)
         2    2.6002    0.0217    0.0312    0.6889 v _109924_/Y (MAJx2_ASAP7_75t_SL)
         2    6.3861    0.0355    0.0396    0.7285 v _109925_/Y (MAJx2_ASAP7_75t_SL)
         2    4.4547    0.0297    0.0393    0.7678 v _109926_/Y (MAJx2_ASAP7_75t_SL)
         2    4.9958    0.0319    0.0399    0.8077 v _109927_/Y (MAJx2_ASAP7_75t_SL)
         2    2.0872    0.0298    0.0454    0.8531 v _109929_/Y (OR4x1_ASAP7_75t_SL)
         2    4.7447    0.0414    0.0623    0.9154 v _109930_/Y (OR5x2_ASAP7_75t_SL)
         2    1.7730    0.0232    0.0381    0.9535 v _109931_/Y (OR3x1_ASAP7_75t_SL)
         2    1.6639    0.0247    0.0330    0.9865 v _109932_/Y (OR3x1_ASAP7_75t_SL)
         2    1.5593    0.0213    0.0326    1.0191 v _109933_/Y (OR3x1_ASAP7_75t_SL)
         2    2.7938    0.0339    0.0447    1.0639 v _109934_/Y (OR4x1_ASAP7_75t_SL)
         2    1.4088    0.0203    0.0336    1.0975 v _109935_/Y (OR3x1_ASAP7_75t_SL)
         2    1.2532    0.0144    0.0249    1.1224 v _109936_/Y (OR2x2_ASAP7_75t_SL)
         1    1.2970    0.0225    0.0380    1.1604 v _109939_/Y (OR4x1_ASAP7_75t_SL)
         2   12.7753    0.0244    0.0240    1.1844 v place13887/Y (BUFx6f_ASAP7_75t_SL)
         1    0.6167    0.0164    0.0450    1.2294 ^ _133648_/Y (XOR2x2_ASAP7_75t_SL)
         1    0.5456    0.0137    0.0187    1.2482 ^ _133649_/Y (AND2x2_ASAP7_75t_SL)
                        0.0137    0.0000    1.2482 ^ u_stats.g_plain[7].g_group[0].entry_value[35]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                            1.2482   data arrival time

                                  0.9430    0.9430   clock clk (rise edge)
                                  0.0000    0.9430   clock source latency
         2   14.4247    0.1176    0.0522    0.9952 ^ clk (in)
         2    9.3007    0.0241    0.0459    1.0411 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         3    5.5225    0.0151    0.0303    1.0713 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
         5    6.3534    0.0156    0.0264    1.0977 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
         3    4.5077    0.0137    0.0252    1.1229 ^ delaybuf_23_clk/Y (BUFx12_ASAP7_75t_L)
         2   12.7599    0.0240    0.0275    1.1503 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
         3   12.6622    0.0227    0.0357    1.1860 ^ clkbuf_3_6__f_clk/Y (BUFx12_ASAP7_75t_L)
         2    7.8437    0.0177    0.0314    1.2174 ^ clkbuf_leaf_41_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.0734    0.0104    0.0236    1.2410 ^ u_stats.g_plain[7].g_group[0].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
         4   14.1657    0.0253    0.0270    1.2680 ^ clkbuf_0_u_stats.g_plain[7].g_group[0].entry_clock/Y (BUFx12_ASAP7_75t_L)
        10   13.1281    0.0237    0.0344    1.3024 ^ clkbuf_2_2_0_u_stats.g_plain[7].g_group[0].entry_clock/Y (BUFx12_ASAP7_75t_L)
                        0.0254    0.0031    1.3055 ^ u_stats.g_plain[7].g_group[0].entry_value[35]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2755   clock uncertainty
                                  0.0000    1.2755   clock reconvergence pessimism
                                 -0.0228    1.2527   library setup time
                                            1.2527   data required time
    -------------------------------------------------------------------------------------
                                            1.2527   data required time
                                           -1.2482   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0045   slack (MET)

Worst hold path, func, FF
-------------------------

The scan input keeps its hold check in func mode, counted from the
register nearest the mean clock arrival (``-reference_pin``). The capturing
register lies behind the clock gate of front-end slot 5, whose clock
arrives 37.9 ps after the reference register's::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_frontend.g_slot[5].stored[44]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.8995    0.0526    0.0214    0.0214 ^ clk (in)
         1    5.2627    0.0100    0.0211    0.0425 ^ delaybuf_39_clk/Y (BUFx12_ASAP7_75t_L)
         1    4.0919    0.0074    0.0169    0.0595 ^ delaybuf_40_clk/Y (BUFx12_ASAP7_75t_L)
         1    4.2079    0.0074    0.0154    0.0749 ^ delaybuf_41_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.4130    0.0061    0.0148    0.0897 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
         2   13.0306    0.0127    0.0150    0.1047 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2    8.7521    0.0102    0.0201    0.1248 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2   11.5054    0.0117    0.0158    0.1406 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2    9.5798    0.0109    0.0220    0.1626 ^ clkbuf_3_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         9   28.5178    0.0215    0.0220    0.1847 ^ clkbuf_4_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        40   27.4983    0.0213    0.0293    0.2139 ^ clkbuf_leaf_158_clk_regs/Y (BUFx12_ASAP7_75t_L)
                        0.0238    0.0035    0.2174 ^ u_xbar.g_bank[10].u_xbar_bank.bank_wdata[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2174 v input external delay
         1    9.9896    0.0314    0.0164    0.2338 v scan_in[4] (in)
         1   11.3582    0.0357    0.0301    0.2639 v hold22394/Y (BUFx2_ASAP7_75t_R)
                        0.0422    0.0075    0.2714 v u_frontend.g_slot[5].stored[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2714   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.4697    0.0545    0.0295    0.0295 ^ clk (in)
         2   10.3457    0.0131    0.0256    0.0551 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    3.9940    0.0075    0.0184    0.0734 ^ delaybuf_38_clk/Y (BUFx12_ASAP7_75t_L)
         8   16.1467    0.0143    0.0195    0.0929 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
         2    6.8780    0.0089    0.0221    0.1150 ^ clkbuf_2_1_0_clk/Y (BUFx12_ASAP7_75t_L)
         3    8.7155    0.0102    0.0201    0.1352 ^ clkbuf_3_2__f_clk/Y (BUFx12_ASAP7_75t_L)
         2    7.2451    0.0092    0.0174    0.1526 ^ delaybuf_31_clk/Y (BUFx12_ASAP7_75t_L)
         5   19.5436    0.0171    0.0190    0.1716 ^ delaybuf_30_clk/Y (BUFx12_ASAP7_75t_L)
         4   10.1958    0.0112    0.0245    0.1961 ^ clkbuf_leaf_27_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.7708    0.0062    0.0146    0.2107 ^ u_frontend.g_slot[5].u_slot_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
         8   21.4371    0.0182    0.0186    0.2293 ^ clkbuf_0_u_frontend.g_slot[5].slot_clk/Y (BUFx12_ASAP7_75t_L)
        11   12.8426    0.0125    0.0237    0.2530 ^ clkbuf_3_5__f_u_frontend.g_slot[5].slot_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0140    0.0024    0.2553 ^ u_frontend.g_slot[5].stored[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0100    0.2653   clock uncertainty
                                  0.0000    0.2653   clock reconvergence pessimism
                                  0.0049    0.2702   library hold time
                                            0.2702   data required time
    -------------------------------------------------------------------------------------
                                            0.2702   data required time
                                           -0.2714   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0011   slack (MET)

Worst setup path, shift, SS
---------------------------

The scan input at 10 ns, with 3 ns of input delay from the register nearest
the mean clock arrival, reaches its chain's first flop through four hold
buffers::

    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: u_solver.g_storage[1].g_pivot[5].entry_reciprocal[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.0097    0.1223    0.0546    0.0546 ^ clk (in)
         1    5.3178    0.0202    0.0484    0.1030 ^ delaybuf_39_clk/Y (BUFx12_ASAP7_75t_L)
         1    4.1470    0.0135    0.0311    0.1341 ^ delaybuf_40_clk/Y (BUFx12_ASAP7_75t_L)
         1    4.2630    0.0135    0.0280    0.1622 ^ delaybuf_41_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.4681    0.0108    0.0265    0.1887 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
         2   13.1408    0.0238    0.0298    0.2185 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2    8.8623    0.0193    0.0366    0.2551 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2    9.5959    0.0208    0.0344    0.2896 ^ clkbuf_2_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2   10.2385    0.0211    0.0372    0.3267 ^ clkbuf_3_3_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        15   42.7915    0.0573    0.0477    0.3744 ^ clkbuf_4_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        40   25.5181    0.0375    0.0535    0.4279 ^ clkbuf_leaf_61_clk_regs/Y (BUFx12_ASAP7_75t_L)
                        0.0376    0.0013    0.4292 ^ u_unit_writer.req_addr[21]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_L)
                                  3.0000    3.4292 v input external delay
         1    3.7657    0.0276    0.0132    3.4424 v scan_in[5] (in)
         1    1.5734    0.0485    0.1210    3.5634 v hold21838/Y (HB4xp67_ASAP7_75t_R)
         1    3.1361    0.0248    0.0501    3.6135 v hold20895/Y (BUFx2_ASAP7_75t_R)
         1    3.3864    0.0257    0.0436    3.6571 v hold20376/Y (BUFx2_ASAP7_75t_R)
         1    5.8906    0.0387    0.0511    3.7081 v hold20896/Y (BUFx2_ASAP7_75t_R)
                        0.0391    0.0023    3.7104 v u_solver.g_storage[1].g_pivot[5].entry_reciprocal[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            3.7104   data arrival time

                                 10.0000   10.0000   clock clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2   14.4247    0.1176    0.0522   10.0522 ^ clk (in)
         2    9.3007    0.0241    0.0459   10.0981 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    3.4715    0.0130    0.0276   10.1257 ^ delaybuf_38_clk/Y (BUFx12_ASAP7_75t_L)
         8   12.0608    0.0218    0.0285   10.1541 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
         4    5.7549    0.0152    0.0294   10.1835 ^ delaybuf_37_clk/Y (BUFx12_ASAP7_75t_L)
         2    8.9841    0.0200    0.0270   10.2105 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
         3   11.4445    0.0224    0.0331   10.2436 ^ clkbuf_3_0__f_clk/Y (BUFx12_ASAP7_75t_L)
        10   16.1699    0.0276    0.0343   10.2779 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
         4    9.0218    0.0193    0.0318   10.3097 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.1178    0.0105    0.0234   10.3332 ^ u_solver.g_storage[1].g_pivot[5].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
         2    3.6026    0.0128    0.0225   10.3556 ^ clkbuf_0_u_solver.g_storage[1].g_pivot[5].entry_clock/Y (BUFx12_ASAP7_75t_L)
        16   12.8180    0.0229    0.0280   10.3836 ^ clkbuf_1_0__f_u_solver.g_storage[1].g_pivot[5].entry_clock/Y (BUFx12_ASAP7_75t_L)
                        0.0231    0.0012   10.3848 ^ u_solver.g_storage[1].g_pivot[5].entry_reciprocal[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300   10.3548   clock uncertainty
                                  0.0000   10.3548   clock reconvergence pessimism
                                 -0.0175   10.3373   library setup time
                                           10.3373   data required time
    -------------------------------------------------------------------------------------
                                           10.3373   data required time
                                           -3.7104   data arrival time
    -------------------------------------------------------------------------------------
                                            6.6268   slack (MET)

Worst setup endpoints, func, SS
-------------------------------

The 20 worst setup endpoints at SS in func, grouped by unit (the
top-level instance) and ranked by slack. No port is among them.

=================  ====  ==============================================================  ========
unit               rank  endpoint                                                        slack ps
=================  ====  ==============================================================  ========
``u_stats``           1  ``u_stats.g_plain[7].g_group[0].entry_value[35]$_SDFF_PP0_/D``     +4.53
``u_xbar``            2  ``u_xbar.g_bank[20].u_xbar_bank.bank_wdata[0]$_DFF_P_/D``         +10.62
``u_xbar``            3  ``u_xbar.g_bank[20].u_xbar_bank.bank_wdata[10]$_DFF_P_/D``        +11.67
``u_xbar``            6  ``u_xbar.g_bank[20].u_xbar_bank.bank_wdata[4]$_DFF_P_/D``         +13.13
``u_xbar``            8  ``u_xbar.g_bank[20].u_xbar_bank.bank_wdata[5]$_DFF_P_/D``         +13.75
``u_xbar``            9  ``u_xbar.g_bank[9].u_xbar_bank.bank_wdata[22]$_DFF_P_/D``         +13.93
``u_xbar``           10  ``u_xbar.g_bank[20].u_xbar_bank.bank_wdata[2]$_DFF_P_/D``         +14.00
``u_xbar``           12  ``u_xbar.g_bank[10].u_xbar_bank.bank_wdata[23]$_DFF_P_/D``        +14.50
``u_xbar``           13  ``u_xbar.g_bank[20].u_xbar_bank.bank_wdata[1]$_DFF_P_/D``         +14.66
``u_xbar``           15  ``u_xbar.g_bank[9].u_xbar_bank.bank_wdata[27]$_DFF_P_/D``         +14.72
``u_xbar``           20  ``u_xbar.g_bank[20].u_xbar_bank.bank_wdata[6]$_DFF_P_/D``         +15.67
``u_unit_writer``     4  ``u_unit_writer.stage_chroma$_SDFFE_PP0P_/D``                     +11.97
``u_unit_writer``    14  ``u_unit_writer.req_wdata[15]$_DFFE_PN_/D``                       +14.72
``u_unit_writer``    17  ``u_unit_writer.req_wdata[23]$_DFFE_PN_/D``                       +15.01
``u_unit_writer``    18  ``u_unit_writer.req_wdata[27]$_DFFE_PN_/D``                       +15.16
``u_frontend``        5  ``u_frontend.g_slot[1].stored[32]$_DFF_P_/D``                     +12.98
``u_solver``          7  ``u_solver.g_load[1].placed[18]$_DFF_P_/D``                       +13.41
``u_solver``         11  ``u_solver.g_load[1].placed[27]$_DFF_P_/D``                       +14.50
``u_solver``         16  ``u_solver.base[38]$_DFF_P_/D``                                   +14.80
``u_solver``         19  ``u_solver.g_load[0].placed[25]$_DFF_P_/D``                       +15.20
=================  ====  ==============================================================  ========

Each unit's count of setup endpoints and its worst slack, with ports by
interface prefix. ``g_bank`` stands for the input pins of the 22 SRAMs, and
``rst_core`` and ``rst_port`` are the top-level reset registers.

===================  =========  ========
unit                 endpoints  worst ps
===================  =========  ========
``u_stats``              9,202     +4.53
``u_xbar``               3,576    +10.62
``u_unit_writer``        1,846    +11.97
``u_frontend``           4,230    +12.98
``u_solver``             9,513    +13.41
``u_classifier``           704    +20.19
``u_apply``              2,613    +22.83
``u_return_writer``        694    +24.76
``u_regs``                 186    +29.83
``u_sequencer``            888    +38.31
``rst_port``                 2    +60.95
``reg_*``                   33   +101.85
``scan_*``                  16   +161.58
``ret_*``                    1   +246.79
``desc_*``                   1   +258.35
``pred_*``                  25   +264.64
``unit_*``                   1   +352.93
``g_bank``                 924   +407.36
``rst_core``                 2   +511.56
all                     34,457     +4.53
===================  =========  ========

Both tables come from ``scripts/worst_endpoints.tcl``, run as ``make
worst-endpoints VARIANT=base_eco11 WORST_SPEF=SS.spef`` with sign-off's SS
extraction of the release run (four threads, 111 s), on the database that
sign-off read (same SHA-256). The script reads the kit's SS libraries of the three flavours
in the order of sign-off's session and the banks' typical view, the
database, the SPEF, and ``constraints/ccp_func.sdc`` with the clock tree
marked as built, then propagates the clocks, times on-chip variation and
reads the SPEF again, as sign-off does. It prints the ``WORST_COUNT``
worst setup endpoints with unit and slack, the failing endpoints and their
total slack by unit, and with ``WORST_CLOCK_PATHS`` the launch and capture
clock arrival of the worst paths. ``WORST_PERIOD`` times the same database
at another period from a copy of the constraints in which only the clock's
``-period`` differs.

At 943 ps the worst slack is +4.53 ps (4.529 ps), sign-off's
``setup_slack_func_SS`` of 0.004529 ns, and the 20 endpoints and their
order are sign-off's. A trial session with the same steps gave all 34,457
setup endpoints the slack that sign-off's session recorded, to its last
printed digit (1 fs). The worst path's clock arrivals, 426.41 and 362.53 ps,
are those of the report above.

Two readings differ from sign-off's session, and with both the slacks are
sign-off's, as above. The kit's sequential libraries are read, where sign-off reads
copies without the ``when`` condition on the clock gates' ``GCLK`` arc. The
SPEF is read with the timer's own divider. Read with the file's divider
(``|``), it left 396 clock buffer nets of the statistics MACs' gated clocks,
whose names contain a slash, without parasitics and 132 with partial ones,
and port endpoints then differed from sign-off's by up to 9.5 ps. The script stops when a driven net
has no parasitics (the tree's 630 unloaded dummy loads aside). On a copy of
the SPEF without its last net it stopped with ``FAIL worst endpoints: 1
drivers without parasitics, first eco11_cell_41/Y``.

Not covered here: the script times setup in func at one corner only. TT and
FF setup, hold and the shift mode rest on sign-off's reports.

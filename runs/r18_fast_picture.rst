r18: release 1.1 timed at 892 ps
================================

Before any run of the 1.12 GHz grade, release 1.1's routed database
(``base_eco11`` of run r17) was timed at 892 ps with its own extraction,
sign-off's parasitics of the ``--release`` run of r17, and release 1.1's
constraints with only the clock's period changed. The script is
``scripts/worst_endpoints.tcl`` (commit ``66f45ed``)::

    make worst-endpoints VARIANT=base_eco11 WORST_PERIOD=892 WORST_SPEF=.../SS.spef \
        WORST_CLOCK_PATHS=10 WORST_REPORT=.../failing_892.rpt
    make worst-endpoints VARIANT=base_eco11 WORST_CORNER=FF WORST_PERIOD=892 WORST_SPEF=.../FF.spef
    python3 scripts/clock_cost.py .../failing_892.rpt

At 943 ps the same session gives sign-off's +4.53 ps on the same endpoint.

Figures
-------

=======  ======  =============  ==================  ==================
mode     corner  check          worst slack (ps)    failing endpoints
=======  ======  =============  ==================  ==================
func     SS      setup          -46.47              892, -13,059 ps in all
func     FF      setup          +183.70             0
func     SS/FF   hold           +10.8 / +1.1        0
shift    SS/FF   setup, hold    as r17              0
=======  ======  =============  ==================  ==================

Hold compares launch and capture on the same edge, so the period does not
enter it, and the shift mode keeps its 10 ns. Those rows are r17's
sign-off figures and were not timed again. Every slack at SS moved by
exactly 51 ps. The failing endpoints by unit, with the sum of their slacks:

===============  ==========  ========  ===========  =========
unit             endpoints   failing   total (ps)   worst (ps)
===============  ==========  ========  ===========  =========
u_solver         9,513       205       -3,750.9     -37.59
u_xbar           3,576       214       -3,398.5     -40.38
u_frontend       4,230       164       -1,836.9     -38.02
u_apply          2,613       81        -1,245.7     -28.17
u_unit_writer    1,846       84        -1,125.0     -39.03
u_stats          9,202       61        -796.1       -46.47
u_return_writer  694         33        -440.1       -26.24
u_classifier     704         43        -404.5       -30.81
u_regs           186         6         -49.1        -21.17
u_sequencer      888         1         -12.7        -12.69
ports            81          0         0            +9.95
===============  ==========  ========  ===========  =========

No port path fails. The misses are spread over every unit, so no single
unit or RTL structure sets the grade.

The ten worst paths
-------------------

=======  ===================================================  ==============================================  ======  =======  ========  ===================
slack    start                                                end                                             stages  launch   capture   cells SL / L / R
=======  ===================================================  ==============================================  ======  =======  ========  ===================
-46.47   ``u_stats.plain_addend[252]``                        ``u_stats.g_plain[7].g_group[0].entry_value``   24      426.4    362.5     23 / 1 / 0
-40.38   ``u_return_writer.slot_addr[0]``                     ``u_xbar.g_bank[20]...bank_wdata[0]``           18      430.1    374.6     7 / 5 / 6
-39.33   ``u_return_writer.slot_addr[0]``                     ``u_xbar.g_bank[20]...bank_wdata[10]``          18      430.1    377.8     7 / 5 / 6
-39.03   ``u_frontend.request_pending``                       ``u_unit_writer.stage_chroma``                  18      429.7    376.8     7 / 3 / 8
-38.02   ``u_xbar.g_bank[5]...return_data[1]``                ``u_frontend.g_slot[1].stored[32]``             21      450.2    355.9     12 / 1 / 8
-37.87   ``u_return_writer.slot_addr[0]``                     ``u_xbar.g_bank[20]...bank_wdata[4]``           18      430.1    376.6     7 / 5 / 6
-37.59   ``u_solver.op[15]``                                  ``u_solver.g_load[1].placed[18]``               16      427.7    373.2     4 / 6 / 6
-37.25   ``u_return_writer.slot_addr[0]``                     ``u_xbar.g_bank[20]...bank_wdata[5]``           18      430.1    374.6     7 / 5 / 6
-37.07   ``u_regs.request_addr[0]``                           ``u_xbar.g_bank[9]...bank_wdata[22]``           16      421.9    375.8     7 / 3 / 6
-37.00   ``u_return_writer.slot_addr[0]``                     ``u_xbar.g_bank[20]...bank_wdata[2]``           18      430.1    374.6     7 / 5 / 6
=======  ===================================================  ==============================================  ======  =======  ========  ===================

Launch is the late clock arrival at the launching register and capture the
early one at the capturing register, from its own edge, in ps at SS. The
worst path is the statistics accumulator's carry chain (an OR, nine
majority gates, seven ORs, a buffer, an XOR and an AND), every gate
already SLVT, into an entry behind its group's clock gate. The other nine
are crossbar write data from the return writer and the register port,
the front end's request into the unit writer, bank return data into a
front-end slot, and the solver's operand into its load register. Each of
them still has six to eight RVT and three to six LVT cells.

In every one of the ten the capture clock arrives 46 to 94 ps before the
launch clock. ``scripts/clock_cost.py`` splits the 892 failing paths by
whether each end sits behind a clock gate; the clock cost is the launch
arrival less the capture arrival less the reconvergence credit, which is
what the path would gain with ideal clocks:

==================  ======  ==========  ========  =========  ========  ======  ====================
launch -> capture   paths   slack (ps)  launch    capture    credit    cost    fail at ideal clocks
==================  ======  ==========  ========  =========  ========  ======  ====================
free -> free        603     -15.4       427.3     375.4      28.5      23.4    142
free -> gated       125     -12.0       432.2     373.0      0.0       59.1    0
gated -> gated      164     -13.9       417.2     365.3      24.1      27.8    80
==================  ======  ==========  ========  =========  ========  ======  ====================

No failing path goes from a gated register to a free-running one. The tree
builder gives the free-running registers a tree of their own (``clk_regs``,
behind three delay buffers that match the gates' subtrees) and the gates
another, which part at the clock port. A path between the two has no
common clock path and so no reconvergence credit, and pays the full 5%
OCV on both insertions (about 430 ps each). Within one tree the credit
returns 24 to 29 ps and about 25 ps remain, most of it OCV on the parts
below the split. With ideal clocks 222 endpoints would still fail, the
worst by 30.4 ps.

Diagnosis
---------

In the order of cost:

* Synthesis. ABC's mapping at 892 ps gave the same netlist as release
  1.1's at 943 ps (only the source paths in its attributes differ, run
  r19), and its delay-oriented script (``ABC_AREA = 1``) placed worse
  (run r20). Synthesis is not where the time comes from.
* Placement and repair. The release's flow stopped repairing once 943 ps
  was met, and nine of the ten worst paths still have RVT and LVT cells.
  Timing-driven placement and repair at 892 ps, with SLVT where the paths
  need it, should recover the data paths' 0 to 30 ps.
* The clock plan. The clock costs 23 to 59 ps on each failing path, most
  of it OCV that reconvergence cannot return because the free-running and
  gated trees part at the port. The gated groups that the tree clocks
  earliest are the captures of the free-to-gated misses.
* RTL. No path needs it: with ideal clocks the worst path of all, the
  accumulator's carry chain, would pass.

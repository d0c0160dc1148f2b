Timing model of the top against flat timing
===========================================

What was run
------------

``make handoff`` writes the top's timing models (``write_timing_model``, one
corner a session, ``clk`` undriven) and then compares them with flat timing
at every port (``scripts/model_vs_flat.tcl`` and ``scripts/model_vs_flat.py``,
``build/handoff/model_vs_flat.rpt``). Each data port gets a zero external
delay against ``clk`` at the pin, so its slack is what the block leaves to
the chip. The flat session reads both levels' final netlists and parasitics
with the functional SDC (propagated clocks, 5% derates, 35/8 ps
uncertainty); the model session reads the model with the clock propagated
from its pin and the same uncertainty. Both drive the data inputs through a
BUFx2, load the outputs with 5 fF and leave ``clk`` undriven.

The tables below come from the routed databases of route-top-8, whose
netlists the clean runs at e083ed5 and e1eca8b rebuilt unchanged, with the
hand-off scripts of commit e1eca8b, run in the working build. The clean
run at e1eca8b wrote the same report, line for line, from its own
``make handoff``.

Model against flat timing
-------------------------

"diff max" is the largest difference of any bit of the group, model less
flat; a positive figure means the model promises more slack than flat
timing finds.

::

    # iqse port slack: hand-off timing model against flat timing (ps)
    # zero external delay against clk at the port; model - flat > 0 where the model is optimistic
    corner group          kind   bits  setup flat    model diff max   hold flat    model diff max
    SS     rst_n          input     1      1444.7   1480.2    +35.5      -468.9   -426.2    +42.7
    SS     rx_overhead    input     1      1181.5   1228.8    +47.3      -480.2   -436.9    +43.3
    SS     rx_valid       input     1      1143.7   1201.9    +58.2      -480.9   -438.4    +42.5
    SS     rx_x           input   120      1182.8   1240.4   +101.2      -483.9   -444.1    +50.4
    SS     rx_y           input   120      1152.8   1259.2   +109.8      -501.7   -462.0    +49.6
    SS     fec_overhead   output    1       172.5    210.4    +37.9       808.3    888.7    +80.4
    SS     fec_valid      output    1       339.6    369.8    +30.2       667.3    729.6    +62.3
    SS     fec_x_dec      output   32        99.5    140.3    +40.8       697.4    762.5   +205.2
    SS     fec_x_soft     output  128       -39.8      8.5    +48.3       622.2    681.4   +356.7
    SS     fec_y_dec      output   32       191.7    229.0    +37.3       674.7    737.8   +139.2
    SS     fec_y_soft     output  128        44.0     88.3    +44.3       614.7    671.7   +304.4
    FF     rst_n          input     1      1335.0   1354.9    +19.9      -303.6   -279.5    +24.1
    FF     rx_overhead    input     1      1187.7   1219.7    +32.0      -304.6   -280.4    +24.2
    FF     rx_valid       input     1      1157.4   1195.9    +38.5      -307.0   -282.8    +24.2
    FF     rx_x           input   120      1156.3   1193.9    +63.5      -313.4   -291.6    +28.8
    FF     rx_y           input   120      1121.7   1192.5    +70.8      -320.2   -294.6    +28.6
    FF     fec_overhead   output    1       582.8    604.4    +21.6       452.8    494.9    +42.1
    FF     fec_valid      output    1       668.7    686.3    +17.6       380.4    413.4    +33.0
    FF     fec_x_dec      output   32       534.3    556.2    +23.7       415.9    454.3    +97.5
    FF     fec_x_soft     output  128       478.0    504.7    +26.7       375.5    410.8   +185.6
    FF     fec_y_dec      output   32       589.1    608.8    +21.4       401.8    439.0    +74.1
    FF     fec_y_soft     output  128       524.8    549.3    +24.5       371.8    406.0   +150.8

The model is optimistic at every port group. For each group's worst bit it
promises 30 to 106 ps more setup slack and 40 to 80 ps more hold slack at
SS, and 18 to 71 ps and 22 to 42 ps at FF. For single bits the differences
reach 110 ps in setup and 357 ps in hold at SS, 71 and 186 ps at FF.

Cause: the model holds no derate
--------------------------------

The same comparison with the flat session's derates removed
(``unset_timing_derate`` after the SDC, a one-off copy of the script, not
committed):

::

    # iqse port slack: hand-off timing model against flat timing (ps)
    # zero external delay against clk at the port; model - flat > 0 where the model is optimistic
    corner group          kind   bits  setup flat    model diff max   hold flat    model diff max
    SS     rst_n          input     1      1483.9   1480.2     -3.7      -430.4   -426.2     +4.2
    SS     rx_overhead    input     1      1228.2   1228.8     +0.6      -441.8   -436.9     +4.9
    SS     rx_valid       input     1      1192.2   1201.9     +9.7      -441.7   -438.4     +3.3
    SS     rx_x           input   120      1232.1   1240.4    +56.0      -447.4   -444.1    -44.9
    SS     rx_y           input   120      1204.5   1259.2    +63.2      -464.5   -462.0    -50.2
    SS     fec_overhead   output    1       217.0    210.4     -6.6       851.3    888.7    +37.4
    SS     fec_valid      output    1       376.2    369.8     -6.4       702.9    729.6    +26.7
    SS     fec_x_dec      output   32       147.5    140.3    -10.7       734.5    762.5   +165.4
    SS     fec_x_soft     output  128        14.8      8.5    -10.2       655.4    681.4   +319.5
    SS     fec_y_dec      output   32       235.3    229.0    -10.4       710.6    737.8   +100.9
    SS     fec_y_soft     output  128        94.6     88.3    -10.3       647.5    671.7   +268.1
    FF     rst_n          input     1      1356.9   1354.9     -2.0      -281.4   -279.5     +1.9
    FF     rx_overhead    input     1      1216.4   1219.7     +3.3      -282.8   -280.4     +2.4
    FF     rx_valid       input     1      1187.4   1195.9     +8.5      -284.5   -282.8     +1.7
    FF     rx_x           input   120      1185.7   1193.9    +35.0      -292.0   -291.6    -29.7
    FF     rx_y           input   120      1153.2   1192.5    +39.3      -298.9   -294.6    -31.9
    FF     fec_overhead   output    1       607.8    604.4     -3.4       477.1    494.9    +17.8
    FF     fec_valid      output    1       689.6    686.3     -3.3       400.9    413.4    +12.5
    FF     fec_x_dec      output   32       561.6    556.2     -5.4       438.2    454.3    +74.6
    FF     fec_x_soft     output  128       508.0    504.7     -5.3       395.7    410.8   +164.1
    FF     fec_y_dec      output   32       613.8    608.8     -5.4       423.3    439.0    +52.1
    FF     fec_y_soft     output  128       552.6    549.3     -5.3       391.8    406.0   +129.8

Without derates the inputs that reach only the top's own registers
(``rst_n``, ``rx_valid``, ``rx_overhead``) agree within 10 ps in setup and
5 ps in hold at SS, and within 9 and 3 ps at FF, so ``write_timing_model``
writes the arcs without the 5% derate that the SDC applies. The outputs'
setup then agrees within 11 ps at both corners. What remains is in hold at
the outputs and in setup on the buses that pass through the partitions.

Cause: one arc a pin, and scalar constraints
--------------------------------------------

The rest was traced on single bits at SS with one-off copies of the
script that add ``report_checks`` (not committed), on the same databases.

Outputs, hold. A model has one clock-to-output arc a pin, and
``write_timing_model`` gives it the longest path. ``fec_x_soft[58]``
(symbol 3, behind the answer multiplexer) has two paths in flat timing:

::

    min  u_part1/out_x_soft[26]$_DFF_P_ -> fec_x_soft[58]   707.3 ps arrival, hold slack 699.3
    max  fec_overhead$_SDFF_PP0_        -> fec_x_soft[58]  1145.7 ps arrival, setup slack -37.9

The model times hold with the arc of the longest path and reports
1,056.0 ps of hold slack, against 699.3 ps in flat timing. The outputs with the largest hold
differences are the bits of symbols 3 and 4, whose multiplexer select comes
from the top's ``fec_overhead`` register and whose data comes from a
partition. A bit with one path (``fec_x_soft[10]``) differs by 59 ps,
which is the derate.

Inputs, setup. The partition's model, which the top's model is built on,
gives each input pin a scalar setup and hold constraint, taken at the
SDC's driving cell. It does not depend on the transition at the pin. The
top's longest input wires arrive with slow transitions, and in flat timing
the partition's first buffer then takes longer:

::

    rx_y[54] -> u_part2: input1969/Y (top) -> u_part2/hold5425/Y   247.8 ps in flat timing
    rx_y[54] -> u_part2: input1969/Y (top) -> u_part2/in_y[6]      148.7 ps with the partition's model,
                         then the pin's scalar setup constraint of -15.1 ps

With the top's netlist and parasitics and the partitions' models (the
session in which the top's own model is written) ``rx_y[54]`` has 1,308.0
ps of setup slack, against 1,223.7 ps in flat timing and 1,333.5 ps in the
top's model. A bit whose top wire is short (``rx_y[10]``, 1,297.9 against
1,289.8 ps) differs by 8 ps.

Derate on the model's cell
--------------------------

With ``set_timing_derate -late 1.05`` and ``-early 0.95`` on the model's
cell delays and ``-late 1.05`` on its checks (one-off copy of the script,
not committed):

::

    corner group          kind   bits  setup flat    model diff max   hold flat    model diff max
    SS     rx_y           input   120      1152.8   1266.9   +121.3      -501.7   -462.0    +49.6
    SS     fec_x_soft     output  128       -39.8    -46.5    -10.7       622.2    646.9   +303.5
    SS     fec_valid      output    1       339.6    332.9     -6.7       667.3    692.7    +25.4
    FF     rx_y           input   120      1121.7   1196.8    +75.1      -320.2   -294.6    +28.6
    FF     fec_x_soft     output  128       478.0    474.6     -5.5       375.5    389.9   +155.9

The derate makes every output's setup 4 to 11 ps pessimistic, so it is
the right correction for the outputs' setup. It makes the inputs' setup
worse, by 4 to 19 ps, because an input's setup constraint is negative (the
clock insertion is longer than the data path) and a late derate makes it
more negative. It cannot help hold at the outputs, where the arc is the
wrong path.

Release 1.1
-----------

The clean run of release 1.1 at 959685e wrote this report from its own
``make handoff``, with the same scripts:

::

    # iqse port slack: hand-off timing model against flat timing (ps)
    # zero external delay against clk at the port; model - flat > 0 where the model is optimistic
    corner group          kind   bits  setup flat    model diff max   hold flat    model diff max
    SS     rst_n          input     1      1407.1   1437.6    +30.5      -416.7   -380.0    +36.7
    SS     rx_overhead    input     1      1103.4   1149.9    +46.5      -402.9   -365.3    +37.6
    SS     rx_valid       input     1      1063.7   1110.5    +46.8      -411.8   -374.8    +37.0
    SS     rx_x           input   120      1210.1   1282.6    +72.5      -427.2   -390.8    +44.3
    SS     rx_y           input   120      1170.0   1252.2    +82.2      -452.5   -417.8    +46.0
    SS     fec_overhead   output    1       375.4    404.0    +28.6       631.7    695.5    +63.8
    SS     fec_valid      output    1       426.8    451.8    +25.0       586.6    642.6    +56.0
    SS     fec_x_dec      output   32       207.8    244.4    +36.6       626.3    687.2   +170.2
    SS     fec_x_soft     output  128        80.6    123.2    +42.6       559.3    616.6   +331.0
    SS     fec_y_dec      output   32       201.8    238.6    +36.8       590.4    649.6   +202.7
    SS     fec_y_soft     output  128       170.7    209.1    +38.4       557.1    613.6   +239.0
    FF     rst_n          input     1      1307.1   1324.3    +17.2      -269.3   -248.5    +20.8
    FF     rx_overhead    input     1      1139.6   1169.0    +29.4      -263.0   -241.9    +21.1
    FF     rx_valid       input     1      1103.2   1133.8    +30.6      -265.6   -244.9    +20.7
    FF     rx_x           input   120      1177.9   1225.5    +47.6      -275.4   -253.9    +23.9
    FF     rx_y           input   120      1144.3   1198.5    +54.2      -274.8   -251.0    +24.7
    FF     fec_overhead   output    1       694.8    711.2    +16.4       355.3    388.4    +33.1
    FF     fec_valid      output    1       719.8    734.8    +15.0       333.9    364.2    +30.3
    FF     fec_x_dec      output   32       603.1    623.9    +20.8       366.3    401.4    +81.6
    FF     fec_x_soft     output  128       548.9    572.2    +23.3       329.9    362.7   +168.9
    FF     fec_y_dec      output   32       597.4    618.4    +21.0       345.5    379.6   +103.2
    FF     fec_y_soft     output  128       588.6    610.0    +21.5       328.6    361.1   +125.8

The causes above are those of the structure of the models and are
unchanged. For single bits the model now promises up to 82 ps more setup
slack and 331 ps more hold slack at SS, and 54 and 169 ps at FF. The
largest hold difference is again on the outputs of symbols 3 and 4
(``fec_x_soft``), whose answer multiplexer adds a short path from the
partition beside the long one from the top's select register. No one-off
trace was repeated on the 1.1 databases.

What it means for the chip
--------------------------

The timing models are for planning. The chip's boundary paths should be
signed off with flat timing (both levels' netlists and SPEF, as
``make check-flat`` reads them), or with the model and margins of at least
the single-bit differences above: in release 1.1, 82 ps of setup and 331 ps
of hold at SS, 54 ps and 169 ps at FF (110, 357, 71 and 186 ps in 1.0). A 5% late derate on the model's cell delays covers
the outputs' setup, but not the inputs' setup or the outputs' hold. The
models are estimates in any case, because the SRAMs have typical views
only.

Not checked
-----------

The partition's models were not compared with the partition's own flat
timing. The shift mode was not compared. The input-slew effect was traced
on ``rx_y[54]`` and ``rx_y[10]`` alone, and the hold path on
``fec_x_soft[58]`` and ``fec_x_soft[10]`` alone.

Timing models against flat timing
=================================

Release 1.2 writes both levels' timing models from flat timing, and
``make handoff`` compares every model with flat timing at every port bit.
Release 1.1's models, written by ``write_timing_model`` alone, were
optimistic at every port group of the top, by up to 82 ps of setup and
331 ps of hold on single bits at SS, and the partition's models had never
been compared. This record gives how the 1.2 models are made, what OpenSTA
did on the way, and both releases' models under the same comparison.

How the models are written
--------------------------

``write_timing_model`` still writes each model's pins, capacitances, bus
types and the clock pins' tree arcs, one corner a session (the skeleton).
``scripts/characterise.tcl`` then times the level's final netlists and
parasitics in ``sta``, one mode, corner and clock port a session: each data
port at zero external delay against the clock port, no uncertainty, the
SDC's derates, and the other clock port's paths cut. It steps the clock
ports' transition (1 to 100 ps, 7 points), the data inputs' transition (1
to 320 ps, 12 points) and the outputs' load (1 to 100 fF, 8 points), and
turns each port's slack into an arc:

.. list-table::
   :header-rows: 1

   * - arc
     - value
   * - input setup constraint, against the clock pin
     - period less setup slack, for each data edge
   * - input hold constraint
     - the negated hold slack
   * - output, late arc
     - period less setup slack, over the late derate (1.05), with the late transition
   * - output, early arc
     - hold slack over the early derate (0.95), with the early transition

``scripts/timing_model.py`` takes the worse of the two modes for each arc
and point, and writes the tables into the skeleton in place of its arcs.
The partition is characterised against ``clk`` and ``clk_adapt`` separately,
and the top against ``clk``. The checks hold the derates, since an analysis
does not derate a check. The delay arcs are divided by the derate of their
side, and the analysis that reads the model multiplies them back.

What OpenSTA did
----------------

Five behaviours of OpenSTA 3.1 decided the form of the models and of the
sessions. The first was seen on a test library of one cell, the others in
one-off sessions on release 1.1's databases.

* Two ``rising_edge`` arcs between the same pins, one of 500 ps and one of
  200 ps, gave 500 ps in both the late and the early analysis. OpenSTA keeps
  one of two arcs that it takes for the same. With ``sdf_cond`` "late" and
  "early" on them it kept both, and the late analysis took 500 ps and the
  early one 200 ps, so each output carries its two arcs with those labels.
* With the 5% derates, the early analysis gives faster transitions than
  the late one along the same path, so the late delay over 1.05 and the
  early delay over 0.95 are not equal. Over the partition's outputs at SS
  they differ by 8 to 38 ps, and by 17 ps on ``out_x_dec[5]``, whose two
  analyses take the same cells. One arc an output could not serve both
  analyses even where there is one path.
* A load set after the parasitics are read is timed wrongly until they are
  read again: ``fec_x_soft[3]`` of the top had 405.3 ps of setup slack with
  25 fF set after the SPEF, and 421.3 ps once the SPEF was read again. The
  sessions set loads and drivers first, and the characterisation reads the
  parasitics again for each load.
* A new transition at a clock port, set after the design was timed, left
  the clock network's delays as they were: ``scan_in[1]`` of the top kept
  1,145.4 ps of setup slack after the clock's transition went from 65 to
  30 ps, and had 1,137.4 ps after ``sta::delays_invalid`` or a new read of
  the SPEF. The characterisation calls ``sta::delays_invalid`` after each
  clock transition.
* A driving cell's delay into a model's pin, which carries the pin's total
  capacitance as one lump, is longer than its delay into the level's own
  wiring, where the wire's resistance shields part of the load. With the
  SDC's BUFx2 on every input this made the models up to 1.5 ps optimistic in
  hold at SS on data pins, and up to 5.0 ps on outputs in hold when the
  clock pins were driven too. Each input pin's capacitance is therefore a
  range from none to its total (``rise_capacitance_range`` and
  ``fall_capacitance_range``): the early analysis sees the driver fast and
  the late one slow.

How the reader takes the arcs
-----------------------------

A one-off session read the top's SS model alone with the 5% derates and
timed ``fec_x_soft[58]``, which has a long path from the top's
``fec_overhead`` register through the answer multiplexer and a short one
from ``u_part1``'s output register. ``report_edges`` lists both arcs, and
the late analysis takes the late one times 1.05 and the early analysis the
early one times 0.95:

::

    # report_checks -path_delay max, then min, to fec_x_soft[58]; report_edges from u_model/clk
       0.0    0.0    0.0 ^ u_model/clk (iqse)
      17.4  911.0  911.0 v u_model/fec_x_soft[58] (iqse)              max
      20.6  622.3  622.3 ^ u_model/fec_x_soft[58] (iqse)              min
    clk -> fec_x_soft[58] Reg Clk to Q                                early arc
      ^ -> ^ 655.08:655.08
      ^ -> v 659.33:659.33
    clk -> fec_x_soft[58] Reg Clk to Q                                late arc
      ^ -> ^ 847.83:847.83
      ^ -> v 867.60:867.60

The late fall arc, 867.6 ps, times 1.05 is the 911.0 ps of the late path,
and the early rise arc, 655.1 ps, times 0.95 is the 622.3 ps of the early
one. Every run of the comparison below reads each model the same way, with
a plain ``read_liberty``.

The comparison
--------------

``make handoff`` runs ``scripts/model_vs_flat.tcl`` in pairs of sessions,
flat and model, for each level, mode (functional and shift), corner (SS, FF
and TT) and clock port, under three conditions:

.. list-table::
   :header-rows: 1

   * - condition
     - inputs
     - clock pins
     - outputs
   * - sdc
     - the SDC's BUFx2
     - the SDC's BUFx2
     - 5 fF
   * - slow
     - 150 ps
     - 60 ps
     - 20 fF
   * - top (partition only)
     - the slowest transition that the top gives the pin, up to 256.5 ps at SS
     - the top's, 25.6 ps (``clk``) and 30.2 ps (``clk_adapt``) at SS
     - the largest load on the pin in the top, up to 29.6 fF at SS

Each data port gets zero external delay against the clock port, and the
session keeps the mode's uncertainty and derates, the model's cell derated
like any other. ``scripts/model_vs_flat.py`` pairs the tables and fails
where a bit's model slack exceeds its flat slack by more than 1.0 ps, where
the model has no path that flat timing has, and at SS where the model is
pessimistic by more than 50 ps. In shift mode ``scan_en`` is left free, as
in flat timing, because OpenSTA passes no clock edge through a clock gate
whose SE is held at 1.

Results
-------

The release run's report (``build/handoff/model_vs_flat.rpt``) compared
26,688 checks of port bits and passed: no bit is more than 1.0 ps
optimistic. Each cell below gives the range of model slack less flat slack
over every bit of a level, in both modes and against both clock ports;
positive is optimistic. The same sessions with release 1.1's models follow
beside them.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - condition
     - 1.2 setup
     - 1.2 hold
     - 1.1 setup
     - 1.1 hold
   * - partition
     - SS
     - sdc
     - -38.6 to -1.2
     - -38.2 to -3.1
     - -5.9 to +12.3
     - +2.6 to +37.9
   * - partition
     - SS
     - slow
     - -0.5 to +0.3
     - -0.3 to +0.4
     - +8.0 to +38.0
     - -4.4 to +24.3
   * - partition
     - SS
     - top
     - -0.8 to +0.5
     - -0.4 to +0.7
     - -0.3 to +56.0
     - -23.4 to +31.8
   * - partition
     - FF
     - sdc
     - -14.5 to -1.2
     - -14.3 to -2.3
     - -0.9 to +10.5
     - +5.1 to +19.9
   * - partition
     - FF
     - slow
     - -0.2 to +0.2
     - -0.1 to +0.2
     - +5.8 to +25.8
     - -6.3 to +12.7
   * - partition
     - FF
     - top
     - -0.9 to +0.2
     - -0.2 to +0.8
     - -0.6 to +36.8
     - -18.5 to +18.8
   * - partition
     - TT
     - sdc
     - -22.8 to -1.4
     - -22.6 to -2.7
     - -0.9 to +11.3
     - +4.5 to +24.9
   * - partition
     - TT
     - slow
     - -0.3 to +0.3
     - -0.2 to +0.3
     - +7.2 to +33.0
     - -8.0 to +16.1
   * - partition
     - TT
     - top
     - -1.0 to +0.4
     - -0.3 to +0.9
     - -0.5 to +48.5
     - -24.5 to +23.4
   * - top
     - SS
     - sdc
     - -6.1 to -0.2
     - -5.8 to -2.2
     - -4.5 to +79.2
     - +20.0 to +280.7
   * - top
     - SS
     - slow
     - -0.3 to +0.5
     - -0.4 to +0.3
     - +8.3 to +104.4
     - +6.4 to +267.9
   * - top
     - FF
     - sdc
     - -3.0 to -0.1
     - -2.8 to -1.2
     - -3.3 to +53.1
     - +10.3 to +141.6
   * - top
     - FF
     - slow
     - -0.2 to +0.2
     - -0.1 to +0.2
     - +6.5 to +70.8
     - +0.5 to +132.1
   * - top
     - TT
     - sdc
     - -4.1 to -0.2
     - -3.9 to -1.5
     - -3.5 to +67.0
     - +13.8 to +191.6
   * - top
     - TT
     - slow
     - -0.2 to +0.3
     - -0.3 to +0.2
     - +8.0 to +89.9
     - +2.4 to +180.2

The models are exact to within 1 ps wherever the inputs' transitions are
set (slow, top). The pessimism under the SDC's drivers is the capacitance
range at work. The partition's clock pins carry 5.3 fF (``clk``) and 8.8 fF
(``clk_adapt``), which a BUFx2 drives slowly, and the late analysis takes
all of it where flat timing sees the partition's wiring shield most of it:
up to 38.6 ps at SS on the ``clk_adapt`` side. The top's ``clk`` pin,
driven the same way, costs up to 6.1 ps. The rows of the sdc condition, by port group, mode and
corner, for both releases, are in ``model_vs_flat_release-1.2.txt``.

Release 1.1's models through the same comparison
-------------------------------------------------

The same sessions with release 1.1's models, on release 1.1's databases,
give the check's failure on a bad input:

::

    # 26016 checks of port bits compared, 21338 failing
    # miss: partition func SS clk sdc adapt_restart hold: model -97.4 ps, flat -122.6 ps, optimistic by 25.2 ps
    model_vs_flat: FAIL

The script exited with status 1. It also stopped with status 2 on a
missing table, on a table line that it could not read and on a port that
one table of a pair lacked (one-off copies of the release run's tables),
and ``scripts/timing_model.py`` stopped on a line that it could not read. Release 1.1's models fail at every level,
corner and condition: the top's by up to 104.4 ps of setup and 280.7 ps of
hold at SS, the partition's by up to 56.0 and 37.9 ps. Two bits show the
causes that the 1.1 record traced. ``fec_x_soft[58]`` of the top in hold at
SS (sdc) had 629.1 ps of hold slack flat and 894.3 ps through 1.1's model,
whose one arc is the long path through the answer multiplexer. On 1.2's
rebuilt top the same bit has 622.0 ps flat and 616.2 ps through 1.2's
model. ``in_y[40]`` of the partition, at the top's slowest transition, had
1,036.3 ps of setup slack flat and 1,092.2 ps through 1.1's model, whose
constraint ignores the transition; in 1.2 it has 1,043.0 ps in both.

Not checked
-----------

* Transitions above 320 ps, loads above 100 fF and clock transitions above
  100 ps, where the analysis extrapolates the tables. The top gives the
  partition at most 256.5 ps and 29.6 fF at SS.
* The partition's pins at the fastest transition that any copy gets in the
  top. The top condition takes each pin's slowest transition and largest
  load over the four copies; the fast side is covered only by the sdc
  condition's BUFx2.
* Release 1.1's models were compared on release 1.1's databases, and 1.2's
  on 1.2's; the top's layout differs between the two.
* Derates other than 5%. The delay arcs assume the reading analysis applies
  5% early and late on cell delays; with other derates they scale with them.
* Clock pins driven through the chip's own tree. The comparison drives them
  with a BUFx2 (sdc), sets their transition (slow), or takes the top's (top).
  The capacitance range keeps the models safe under any driver, and costs
  pessimism that grows with the pin's capacitance and the driver's
  weakness: up to 38.6 ps at SS on the partition's ``clk_adapt`` pin
  (8.8 fF) behind a BUFx2.
* Paths with a multicycle or a half-cycle relation. The characterisation
  takes the clock port's period as every check's relation; the block has no
  such path at its ports, and the comparison, which times the real clocks,
  would show one.
* Combinational paths from an input to an output. Neither level has one.
* Power, noise and the SRAMs' own timing, which have typical views only, so
  the models are estimates like every other figure that rests on them.

Integration notes
=================

Haslemere-IQSE is one of four copies in the DSP. Each copy takes 8 of the 32
symbols per polarization and adapts on them alone, so the copies share no
signal. This page lists what the chip around a copy must provide and what it
may assume.

Neighbours
----------

Carrier recovery drives ``rx_`` on the north edge and the FEC decoder takes
``fec_`` on the south edge, both in symbol order from west to east. Slot 0 and
slot 9 are guard symbols: the copy to the west must deliver its last symbol
as this copy's slot 0, and the copy to the east its first symbol as slot 9.
The block adds no register between ``rx_`` and ``fec_``, so its latency of 8
cycles is entirely inside the partitions.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``rx_*``, ``rst_n``
     - 460 ps of input delay after ``clk``, driven by a BUFx2 or stronger
   * - ``fec_*``
     - 520 ps of output delay, 5 fF of load
   * - ``scan_*``
     - 18% of the period after ``clk`` in both modes (206 ps at 875 MHz, 1.8 ns in scan shift at 10 ns), ``scan_en`` static in functional operation

``clk`` enters at the north centre. ``clk_adapt`` is made inside the block
and never leaves it. There is no asynchronous input.

Configuration
-------------

Firmware talks to the block only through packets in overhead cycles
(symbols 3 and 4 of both polarizations) and reads the answers 8 cycles later
in the same positions of the output overhead cycle. The FEC decoder must
ignore symbols 3 and 4 of every output overhead cycle. The register map and
the skew readout are in the interface page.

Power
-----

The block's grid ends on M9 straps. The static drop was budgeted as 0.5% of
the supply inside each partition and 2.5% in the top. The top's share
assumes that the chip's grid lands on the block's M9 straps at points on a
40 um grid for each rail, with VDD and VSS offset from each other by 20 um,
which gives two rows of feed points per rail across the strip. The top's
drop is judged with exactly those points as sources: on every M9 strap, 20 um
above and below the strip's middle line, with the VDD straps 40 um apart and
each VSS strap 20 um from its VDD neighbours. A sparser bump plan needs the
drop analysis to be repeated.

Clocks between the levels
-------------------------

The partitions are hardened with their own clock trees. The top's tree must
bring each partition's registers (the clock pin latency plus the partition's
own insertion delay) within 20 ps of the top's registers, and each
partition's ``clk`` and ``clk_adapt`` pins to the same time, which the
top's ECO stage does by whole buffer stages. The partition's constraints
add those 20 ps to the setup and hold uncertainty between ``clk`` and
``clk_adapt``. The budget protects hold, so it is judged at the fast corner
by the flat timing check (``make check-flat``). The branches to the
partitions are mostly wire and the top's tree mostly cells, so the slow
corner's offsets differ and are reported only.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final databases
into ``build/handoff/``, with a manifest of each file, the script that wrote
it and the commit. The views are GDS (the top with the partition's layout
merged, the SRAMs as empty cells), LEF abstracts, timing models at SS, FF
and TT, netlists with supply ports, SPEF and one SDC per mode with its
budgets as plain numbers. The timing models are estimates, because the SRAMs
have typical views only. The manifest's notes list what the views lack, for
example the supply pins, which the timing models carry as plain pins, and
the top's abstract, which obstructs M8 and M9 over the whole core.

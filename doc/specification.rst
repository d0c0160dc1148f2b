Haslemere-IQSE specification
============================

Haslemere-IQSE estimates and corrects transmitter IQ skew on the receive side
of a 200G DP-16QAM coherent DSP at 28 GBd. It sits between carrier recovery
to the north and the FEC decoder to the south. The chip has four copies of
the block, and each copy takes eight of the 32 symbols that a polarization
carries per cycle and adapts on them alone. The block runs at 875 MHz on
ASAP7 with LVT and RVT cells (no SLVT) and 10 SRAMs. The statement of work
estimates about 117,000 placed cells. Release 1.2 synthesizes to 167,720 and
routes to 180,792, and the planned size under Floorplan gives the
breakdown.

The block ``iqse`` holds four identical hardened partitions
``iqse_partition`` (``u_part0`` to ``u_part3`` from west to east) and a top
level between them. Each partition rotates, filters and slices two symbols of
each polarization and measures their phase and tap gradients. The top closes
the phase loop and the tap integrators for all four partitions, decodes
configuration packets and keeps the log. The ports and registers are given
in the interface page. This page gives the arithmetic and the cycle
behaviour, exactly enough to build the reference model and the bench from it.

Numbers
-------

Every value is two's complement unless it says unsigned. ``>>>`` is an
arithmetic shift right (a floor division by a power of two). ``sat_n(v)``
clips v to the n-bit range ``[-2^(n-1), 2^(n-1)-1]``.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - input component x
     - 6
     - 16QAM levels near -24, -8, 8, 24
   * - rotated component r
     - 7
     - same scale as x
   * - sine, cosine
     - 9
     - 128 is 1.0
   * - tap h
     - 10
     - 256 is 1.0
   * - soft output y
     - 8
     - same scale as x
   * - error e
     - 6
     - same scale as x
   * - decision code
     - 2
     - below
   * - phase accumulator, frequency
     - 24
     - 2^24 is one turn

Data path
---------

Each cycle, partition p takes slots 2p to 2p+3 of each polarization. For
polarization X the four slots are called w (west neighbour), a (symbol 2p),
b (symbol 2p+1) and e (east neighbour), and Y is processed the same way with
its own phase and taps. Every cycle is processed, valid or not.

Rotator
~~~~~~~

All four slots are turned back by the polarization's residual phase, using
the cosine c and sine s that the top broadcasts:

``rI = sat_7((xI*c + xQ*s + 64) >>> 7)``

``rQ = sat_7((xQ*c - xI*s + 64) >>> 7)``

With c = 128 and s = 0 the rotator returns its input exactly.

Widely-linear filter
~~~~~~~~~~~~~~~~~~~~

Each own symbol k (a or b) is filtered from the rotated slots k-1, k and k+1
of the same cycle. For a the neighbours are w and b, for b they are a and e.

``yI[k] = sat_8((hII[-1]*rI[k+1] + hII[0]*rI[k] + hII[1]*rI[k-1] + hIQ*rQ[k] + 128) >>> 8)``

``yQ[k] = sat_8((hQQ[-1]*rQ[k+1] + hQQ[0]*rQ[k] + hQQ[1]*rQ[k-1] + hQI*rI[k] + 128) >>> 8)``

The sum is formed at full width before the shift. Identity taps give
``y = r``.

Slicer
~~~~~~

For each component v of y the decision d, its code and the error are

.. list-table::
   :header-rows: 1

   * - v
     - d
     - code
   * - v < -16
     - -24
     - 00
   * - -16 <= v < 0
     - -8
     - 01
   * - 0 <= v < 16
     - 8
     - 11
   * - v >= 16
     - 24
     - 10

``e = sat_6(v - d)``

Code bit 1 is the sign (1 for positive) and bit 0 marks the inner level, so
adjacent levels differ in one bit.

Phase detector
~~~~~~~~~~~~~~

With d' = d/8 (one of -3, -1, 1, 3) the detector of one symbol is

``pd = eQ*d'I - eI*d'Q``

which is ``Im(y conj(d))/8`` on the error, and lies in 9 bits. A partition
adds its two own symbols per polarization. The sum is forced to 0 unless its
input cycle was a data cycle (valid and not overhead) that was accepted out
of reset. The result, 10 bits, leaves on ``loop_perr_x`` and
``loop_perr_y``. Reset clears ``loop_perr``.

Outputs
~~~~~~~

The soft output is y and the decision is the code pair ``{dQ, dI}``. Both
leave the partition 8 cycles after their input cycle was on the pins, and the
top passes them to the ``fec_`` ports through buffers and the answer
multiplexer alone.

Partition pipeline
------------------

Input cycle n is on the partition's pins in cycle n. The registers that hold
its values are loaded at these edges.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - n+1
     - input register (symbols, valid, overhead, ``adapt_window``, ``adapt_restart``)
   * - n+2
     - rotator products
   * - n+3
     - rotated slots, rounded and saturated
   * - n+4
     - filter products, with the taps that the active tap register holds in cycle n+3
   * - n+5
     - adder tree
   * - n+6
     - final add, rounding and saturation (y)
   * - n+7
     - slicer: d and e
   * - n+8
     - output register (``out_``), ``loop_perr`` register, window word register
   * - n+9
     - window SRAM write

The rotator products at edge n+2 use the sine and cosine that the partition's
capture register holds in cycle n+1. That register is loaded from
``loop_sincos_*`` at every edge.

The valid, overhead and window flags travel down the pipeline beside their
symbols, and reset clears every flag stage, so a reset drops every symbol in
flight. Registers that carry only data (symbols, products, sums, soft values,
the rotated-input delay line) have no reset. They are refilled from the pins
in 8 cycles, and nothing reads them while their flags are clear.

Phase loop
----------

Each polarization has its own loop. The top sums the four partitions' gated
errors of one input cycle, filters the sum, advances a phase accumulator and
looks up the sine and cosine that all four partitions use.

Stage table
~~~~~~~~~~~

For an error of input cycle n the stages are these. The latency is exactly 16
cycles, from the cycle in which a symbol is on the partition's input pins to
the cycle in which the rotator's output register first holds a symbol turned
by a phase that includes that symbol's error.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - n+1
     - partition
     - input register
   * - n+2, n+3
     - partition
     - rotator products, then sums and rounding
   * - n+4, n+5, n+6
     - partition
     - filter products, adder tree, final add
   * - n+7
     - partition
     - slicer and error
   * - n+8
     - partition
     - phase detector and two-symbol sum into ``loop_perr``
   * - n+9
     - top
     - capture registers beside the loop logic
   * - n+10
     - top
     - four-partition sum E(n)
   * - n+11
     - top
     - loop filter: prop and freq
   * - n+12
     - top
     - phase accumulator P
   * - n+13
     - top
     - sine and cosine table into ``loop_sincos``
   * - n+14
     - partition
     - sine and cosine capture register
   * - n+15, n+16
     - partition
     - rotator with the new phase

The first symbol turned by the new phase is the one of input cycle n+13.

Loop equations
~~~~~~~~~~~~~~

Let E(n) be the sum of the four partitions' ``loop_perr`` values of input
cycle n (12 bits). With the gains kp and ki from ``LOOP_GAIN``, the registers
are loaded as follows, all arithmetic modulo 2^24:

- at edge n+11: ``prop = E(n) << kp``, and ``freq = freq + (E(n) << (ki-1))``
  when ki is not 0 (freq holds when ki is 0);
- at edge n+12: ``P = P + prop + freq``, using the prop and freq loaded at
  edge n+11;
- at edge n+13: ``loop_sincos = {sin[k], cos[k]}`` with ``k = P[23:16]``.

The table holds ``cos[k] = round(128 cos(2 pi k / 256))`` and
``sin[k] = round(128 sin(2 pi k / 256))``, rounded to nearest (no value falls
on a half). Written in input cycles, input cycle m is rotated with the table
entry of the P that was loaded at edge m-1.

A positive E means that the received symbols are turned counter-clockwise
from their decisions, and P grows to turn them back.

At the reset gains and a noise of 1.2 per component in input LSBs, the loop
acquires a residual phase within 0.3 rad of either sign and a residual
frequency of up to 4e-5 rad per symbol, with no decision error. From a
larger phase it can settle at a false lock, with about half of the decision
components wrong.

Restart and reset of the loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset sets P, freq, prop and the E pipeline to 0 and the sine and cosine
registers (top and partition) to c = 128, s = 0.

A restart that takes effect at window start T (see below) clears P, freq and
prop at edge T, and the loop filter takes E(n) as 0 for every input cycle n
up to and including T. The first symbol rotated with the cleared phase is
that of input cycle T+1, so after a restart the loop depends only on errors
of input cycles T+1 and later.

Windows
-------

A window is 64 ``clk`` cycles. The top counts accepted input cycles from the
first one after reset, c0, and window W holds input cycles
``T_W = c0 + 64 W`` to ``T_W + 63``. The top raises ``adapt_window`` in each
cycle T_W, so the partitions take it with the symbols of that cycle, and
raises ``adapt_restart`` with it when a restart takes effect there. Restarts
do not renumber the windows.

``clk_adapt`` rises at every ``clk`` edge while any copy of the reset is
asserted, and then at edges c0 + 2j. Every window start T_W is therefore a
``clk_adapt`` edge, and edge T_W + k is a ``clk_adapt`` edge exactly when k
is even.

Window writer
~~~~~~~~~~~~~

Every input cycle, valid or not, is written as one word into each
polarization's window SRAM (``fakeregfile_128x64``). The word of input cycle
``T_W + i`` goes to address ``{W mod 2, i}`` (half W mod 2, index i), at edge
``T_W + i + 9``. It holds the two own symbols only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[6:0]``, ``[13:7]``
     - rI[a], rQ[a]
   * - ``[20:14]``, ``[27:21]``
     - rI[b], rQ[b]
   * - ``[33:28]``, ``[39:34]``
     - eI[a], eQ[a]
   * - ``[45:40]``, ``[51:46]``
     - eI[b], eQ[b]
   * - ``[53:52]``, ``[55:54]``
     - decision codes dI[a], dQ[a]
   * - ``[57:56]``, ``[59:58]``
     - decision codes dI[b], dQ[b]
   * - ``[60]``
     - valid
   * - ``[61]``
     - overhead
   * - ``[63:62]``
     - zero

The valid bit is the input cycle's valid, except that it is 0 in the word of
the first cycle of a restart window, whose symbols were rotated with the
phase from before the restart. The rotated inputs are those that the filter
used for the same cycle, so e and r belong together.

Each half has a filled bit. Reset and restart clear both. The writer sets a
half's filled bit when it writes index 63 of that half. Restart clears them
at the write of the restart window's first word (edge T+9), after the
previous window's last word.

Gradient engines
~~~~~~~~~~~~~~~~

During window W+1 the engines walk window W's half at one read per
``clk_adapt`` cycle, so 32 of its 64 words are read: read t (t = 0 to 31)
takes the word at index 2t from each polarization's SRAM, sampled at edge
``T_{W+1} + 10 + 2t``. The half's filled bit is sampled when the walk starts,
and a walk of a half that is not filled gives sums marked as no update. A
word whose valid bit is 0 or whose overhead bit is 1 adds nothing.

A full engine takes one polarization's word with its symbols a and b and one
chosen symbol s (a or b). It adds eight products, one per tap, and the two
error energies:

.. list-table::
   :header-rows: 1

   * - sum
     - product
   * - G[hII(-1)]
     - eI[a] * rI[b]
   * - G[hII(1)]
     - eI[b] * rI[a]
   * - G[hQQ(-1)]
     - eQ[a] * rQ[b]
   * - G[hQQ(1)]
     - eQ[b] * rQ[a]
   * - G[hII(0)]
     - eI[s] * rI[s]
   * - G[hQQ(0)]
     - eQ[s] * rQ[s]
   * - G[hIQ]
     - eI[s] * rQ[s]
   * - G[hQI]
     - eQ[s] * rI[s]
   * - EI
     - eI[a]^2 + eI[b]^2
   * - EQ
     - eQ[a]^2 + eQ[b]^2

A half engine adds only the four centre and cross products (the last four
product rows) for the other symbol s' of the same word. ``GRAD_ENGINES``
sets how engines share the reads. The block's partitions are built with
``GRAD_ENGINES`` = 1.

.. list-table::
   :header-rows: 1

   * - GRAD_ENGINES
     - engines
     - at read t
   * - 1
     - one full engine
     - X when t is even, Y when t is odd; s = a when t mod 4 is 0 or 1, else b
   * - 2
     - full engines for X and Y
     - both polarizations; s = a when t is even, else b
   * - 3
     - as 2, plus one half engine
     - the half engine takes X when t is even and Y when t is odd, on s'
   * - 4
     - as 2, plus half engines for X and Y
     - both polarizations, on s'

Every sum is 19 bits and is cleared at the start of each walk. No sum can
overflow: the largest, a centre sum with four engines, is 64 products of at
most 2048.

Gradient send
~~~~~~~~~~~~~

After the walk of window W, each partition sends ten words on
``adapt_grad_data``, two 19-bit sums each, word j in the ``clk_adapt`` cycle
that starts at edge ``T_{W+2} + 18 + 2j`` (j = 0 to 9), with
``adapt_grad_valid`` high and ``adapt_grad_update`` set when the walked half
was filled. Outside those cycles both flags are low. In window 0 after
reset no words are sent. The sums of a walk of a half that was not filled
are zero. While a reset enters, ``clk_adapt`` runs at the ``clk`` rate
for up to two cycles before the partition's own reset register acts, and the
``adapt_grad_`` outputs in those cycles carry no meaning.

.. list-table::
   :header-rows: 1

   * - word
     - ``[18:0]``
     - ``[37:19]``
   * - 0
     - X G[hII(-1)]
     - X G[hII(0)]
   * - 1
     - X G[hII(1)]
     - X G[hQQ(-1)]
   * - 2
     - X G[hQQ(0)]
     - X G[hQQ(1)]
   * - 3
     - X G[hIQ]
     - X G[hQI]
   * - 4
     - X EI (unsigned)
     - X EQ (unsigned)
   * - 5 to 9
     - Y, same order
     -

Tap integrators
~~~~~~~~~~~~~~~

The top holds one 20-bit integrator per tap, sixteen in all, and the tap is
the integrator shifted right by 10. Identity is 262144 (256 shifted left by
10) on hII[0] and hQQ[0] and 0 elsewhere. The top adds the four partitions'
sums word by word (21 bits), and an update from fill W is applied when every
partition marked it as an update, adapt_enable is 1 and W is not before the
last restart or reset window. For each direct tap

``acc = sat_20(acc - (G >>> mu))``

and both cross taps of a polarization take the symmetric part of their
gradients:

``Gs = (G[hIQ] + G[hQI]) >>> 1``, then ``acc_IQ = sat_20(acc_IQ - (Gs >>> mu))`` and the same for ``acc_QI``.

Since both cross integrators start at 0 and always take the same step,
``hIQ = hQI`` at all times. A rotation of the filter (``hIQ = -hQI``) is left
to the phase loop.

The update from fill W is complete by edge ``T_{W+2} + 44``. The energies
E of the four partitions are summed for the log. The integrators may change
at any edge from ``T_{W+2} + 18`` to ``T_{W+2} + 44``, so a tap or UPDATES
read sampled in that stretch of a window may return the value before or
after the update, and the order there is free. An update samples
adapt_enable and mu somewhere in ``T_{W+2} + 18`` to ``T_{W+2} + 44``, and a
write that lands in that stretch takes effect at this update or the next.
``LOG_STATUS`` advances when the entry's last word is written.

Tap broadcast and commit
~~~~~~~~~~~~~~~~~~~~~~~~

In every window V the top sends the current taps on ``adapt_tap_data``,
eight words of two taps each, word k in the ``clk_adapt`` cycle that starts
at edge ``T_V + 44 + 2k`` (k = 0 to 7), with ``adapt_tap_valid`` high. The
order is that of the gradient words without the energies: X hII(-1) and
hII(0), X hII(1) and hQQ(-1), X hQQ(0) and hQQ(1), X hIQ and hQI, then the
same for Y. Each partition loads them into shadow registers.

The partition commits its shadow taps to the active tap register at edge
``T_{V+1} + 3``, so the filter uses them from input cycle ``T_{V+1}`` on.
At a restart window T it commits identity taps instead.

Taps from fill W therefore filter input cycles from ``T_{W+3}`` on. After
reset the filter uses identity until ``T_3``, and after a restart at window S
until ``T_{S+3}``, unless adapt_enable is 0, in which case the taps hold.

Restart
~~~~~~~

A restart is requested by writing 1 to ``CONTROL.restart``. A request written
by a packet of input cycle n takes effect at the first window start T_S with
``T_S >= n + 3``. At T_S:

- the top sets every tap integrator to identity and raises ``adapt_restart``
  with ``adapt_window``;
- every partition commits identity taps for input cycles from T_S on, writes
  the word of input cycle T_S as invalid and clears both filled bits;
- the top discards the sums of every fill before S (fills S-2 and S-1), so
  the first update after the restart is from fill S, in the filter from
  ``T_{S+3}``;
- the phase loop restarts as given above;
- ``UPDATES`` returns to 0, and the restart bit clears.

Two restarts followed by identical input give identical output from the
second cycle of the restart window on. The first cycle is still rotated with
the phase from before the restart, and its word is written as invalid. Logging, the gains and the window numbering are not
touched by a restart.

Schedule of one update
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - T_W to T_W + 63
     - window W on the input pins
   * - T_W + 9 to T_{W+1} + 8
     - its words written into half W mod 2; filled bit set at the last
   * - T_{W+1} + 10 to T_{W+1} + 72
     - walk, 32 reads
   * - T_{W+2} + 18 to T_{W+2} + 37
     - ten gradient words from every partition
   * - by T_{W+2} + 44
     - integrators updated
   * - T_{W+2} + 44 to T_{W+2} + 59
     - eight tap words to every partition
   * - T_{W+3} + 3
     - commit; input cycles from T_{W+3} on are filtered with the new taps

Configuration and log
---------------------

Packet pipeline
~~~~~~~~~~~~~~~

The top registers the packet fields of every input cycle at edge n+1, with
the cycle's accepted-overhead flag. At edge n+2 a write takes effect, a
register read is sampled, and a log read is presented to its SRAM. The
answer register in the south band is loaded at edge n+8 and drives soft
symbols 3 and 4 through the answer multiplexer in cycle n+8.

Logger
~~~~~~

While log_enable is 1, the applied updates are counted from 0, and an entry
is due at every update whose count before it is a multiple of 2^interval, so
the first update after logging starts is always logged. The count returns to
0 at reset and whenever log_enable is written from 0 to 1. Its four
words are offered to the SRAMs from edge ``T_{W+2} + 46``, word 2e then word
2e+1 on each SRAM, one per free cycle of that SRAM. A cycle is free when no
packet read of that SRAM is presented at the same edge. An update's entry
falls due at edge ``T_{W+2} + 44``, with log_enable and interval as sampled
there, and is dropped, setting ``LOG_STATUS.overflow``, when the previous
entry's last word was not written before that edge.

The next entry and wrapped in ``LOG_STATUS`` move at the edge that writes
the entry's last word, the later of the two SRAMs' second writes. With no
packet read of the log, the words are written at edges ``T_{W+2} + 46`` and
``T_{W+2} + 47``, so a ``LOG_STATUS`` read in cycle ``T_{W+2} + 45`` still
returns e and one in cycle ``T_{W+2} + 46`` returns e+1. While packet reads
keep a port busy, the pointer waits with the words, so firmware that sees e
counted can read its words at once.

Floorplan
---------

The block is a strip between carrier recovery to the north and the FEC
decoder to the south. Data enters on the north edge and leaves on the south
edge in symbol order from west to east, and ``clk`` and ``rst_n`` enter at
the north centre. The outline was fixed at RTL freeze, when the partition's
RTL was frozen at commit 3659ed8: a die of 576.288 x 117.180 um and
partitions of 127.008 x 106.380 um, with every pin where that outline puts
it, so that the chip floorplan and the neighbours' pin plans line up with the
block. The floorplan stage takes the partition's die as given and derives the
top's from the partition's LEF, and stops if it comes out different. The
floorplan check holds the die and every partition to these sizes, and both
levels' sign-off holds the die area as a goal (67,529 to 67,530 um2 at the
top, 13,511 to 13,512 um2 at the partition).

The outline was derived from the first synthesis at the 53% start
utilization. The partition's synthesis has shrunk since, because ABC now
maps to a delay target, so the partition starts lower. Its cell area with
scan (5,122.8 um2) and its two regfiles (561.8 um2) take 43.7% of the
124.848 x 104.220 um core (13,011.7 um2), inside a 1.08 um margin on every
side. The floorplan check, which also counts the 1,556 tap cells
(45.4 um2), reads 44.0%. The flow adds no cell to reach 53%. The top's centre column holds the
top's own logic and log SRAMs, and is never narrower than 55 um, which was
planned for the log SRAMs and the loop logic, so it is 55.296 um on the
0.432 um grid of the partitions' origins. The die is four partitions, two
channels and the column, with the bands above and below.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - ``u_part0`` to ``u_part3``
     - 127.008 x 106.380 um each, R0
     - one partition each, 44.0% utilization at the start
   * - channels between ``u_part0`` and ``u_part1``, and ``u_part2`` and ``u_part3``
     - 5.2 um
     - no cells
   * - centre column between ``u_part1`` and ``u_part2``
     - 55.3 um
     - phase loops, integrators, window counter, packets, logger, both log SRAMs flush with the column's sides and pins facing inward
   * - north and south bands
     - 4.3 um
     - port buffers in slot order, repeaters of the ``loop_`` and ``adapt_`` nets, and in the north band the clock branches with each partition's ``clk_adapt`` gate and the two cells after its split, at the x of its clock pins
   * - die
     - 576.288 x 117.180 um (4.92:1), 67,529 um2
     -

Planned size
~~~~~~~~~~~~

The block's planned size is release 1.1's synthesis, 4 x 39,094 + 11,344 =
167,720 cells before placement, and 4 x 41,406 + 14,753 = 180,377 after
routing with hold buffers and the clock trees (release 1.1 run). Release
1.2 keeps the partition and rebuilds the top on the partition's new timing
models, to 15,168 cells, 180,792 in all. Release 1.0
had 230,250 and 243,127, because its ABC map step was not given a delay
target and mapped every cone for its own fastest delay. The estimate of
about 27,000 cells per partition and 9,000 in the top counted the
arithmetic alone. The run record of the unit sizes breaks both levels down
by unit and sets each unit beside the plain cell count of its multipliers,
adders and registers. Its figures come from a synthesis that keeps the
hierarchy, where a unit mapped alone meets the delay target and is mapped
for delay, so they add up to more than the flat netlist that the block is
built from (58,295 against 39,094 for the partition). The larger units of
one partition in release 1.1 are these.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells of one copy, mapped alone
     - arithmetic of one copy
     - plain count of one copy
   * - rotator
     - 8
     - 1,992
     - 4 multipliers 6x9, 2 adders 16 bit, 74 register bits
     - 1,050
   * - filter
     - 4
     - 7,123
     - 8 multipliers 10x7, 6 adders 18 and 19 bit, 224 register bits
     - 2,810
   * - gradient engine
     - 1
     - 3,856
     - 8 multipliers 6x7, 4 squares, 130 register bits
     - 2,120
   * - gradient accumulators
     - 2
     - 1,959
     - 10 accumulators 19 bit
     - 1,080
   * - partition, flat netlist
     -
     - 39,094
     -
     - 27,600

What still separates the block from the estimate lies in the arithmetic
that this specification fixes. The rotators and filters keep exact
full-width sums, and the loop's pipeline registers are fixed by the
16-cycle latency. Twelve of the block's 32 rotators recompute symbols that
a neighbouring partition also rotates, which only a new interface between
partitions could remove. The gradient engine builds its error energies
with general multipliers, the two accumulators have an adder bank each
although they never add in the same cycle, each of the sixteen tap
integrators has its own subtractor, and every register that feeds a
register or a port needs an inverter, because the kit's flops have only
QN. Each of these is an RTL change that keeps the function, and release 1.1
makes none of them.

A partition's regfiles stand flush with its west edge, mirrored so that
their pins face the logic, with a band for hold buffers along the pin edge.
``in_`` pins are on the north edge in slot order, ``out_`` pins on the south
edge in symbol order, and the ``loop_``, ``adapt_``, clock, reset and scan
pins at the middle of the north edge. Partitions route on M1 to M5 with
their supply on M5 straps. The top routes on M1 to M7 and builds its grid on
M8 and M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port
     - 1142.8 ps
     - every data path register, the window writer, the loop, packets and log
   * - ``clk_adapt``
     - five ICGs on ``clk`` in the top, one enable toggling
     - 2285.6 ps
     - SRAM read ports, engines, gradient send, tap integrators and broadcast, shadow taps
   * - shift
     - ``clk`` port in scan shift
     - 10 ns
     - scan chains; every clock gate is open

``clk_adapt`` comes from integrated clock gates whose enable is one register
that toggles every cycle, so its rising edges fall on every other ``clk``
edge and it is synchronous to ``clk``. There are five gates with the same
enable and the same test enable (``scan_en``). One drives the top's own
``clk_adapt`` registers from the north centre. The other four stand one per
partition in the north band, beside the partition's clock pins at the end
of its ``clk`` branch. Both clocks of a partition therefore share the branch
along the strip and differ only by the gate and the few cells and microns
of wire after the split. With one gate at the root, as in
release 1.0, each partition's ``clk`` and ``clk_adapt`` ran separate
branches of about 240 ps at SS, and the 5% derate on the two of them took
about 25 ps from the hold margin of the paths between the clocks inside the
partition, more than the 20 ps that the partition allows between its clocks.

The toggle register is a register of the top's balanced ``clk`` tree, so it
is clocked with the top's registers, which is after the partition gates'
clock pins by the partition's own insertion delay. The enable is a
one-cycle path of ``clk`` to each gate's clock-gating check, with that
difference in favour of hold and against setup. Every transfer between the two clocks
is timed as a one-period path of ``clk``. A ``clk`` signal that ``clk_adapt``
logic samples must hold through the cycle that ends at a ``clk_adapt`` edge.
There is no asynchronous domain and no synchronizer.

The divider's enable is forced high while any copy of the reset is asserted,
so the adaptation flops see every reset cycle, and the divider starts from
the fixed phase given under Windows. Every other functional clock gate is
open while its domain is in reset.

Skew between the levels
~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets count from its own registers' mean clock
arrival, as if the top delivered its clocks aligned with the top's
registers. At FF the two levels must be within 20 ps of each other, which
is what the partition's hold budgets assume (a top register's fastest
clock-to-output of about 37 ps less 20 ps gives the 15 ps minimum input
delay), and the flat timing script holds each partition's mean to it. At SS
the partition's registers arrive up to 38.0 ps before the top's (release 1.1),
because the branches to the partitions are mostly wire and the top's tree
mostly cells, and the two scale differently between the corners. That skew
shortens the top's share of every path into a partition and lengthens its
share of every path out of one. The budgets do not carry it as a number.
The top's own sign-off covers it instead, because it times each boundary
path on the partition's timing model, which holds the partition's insertion
delay behind its clock pins, with the real arrival of the top's clock at
those pins. From release 1.2 that model's arcs come from the partition's
flat timing and never promise more slack than it (run record "Timing models
against flat timing"). Setup met at SS in the top's sign-off and in flat timing
(+19.7 ps, release 1.1) is therefore the check that the budgets cover the
SS skew.

Between its own two clocks the partition is signed off with its ``clk`` and
``clk_adapt`` pins at one time and 20 ps of hold allowed between them. Its
own ``clk_adapt`` tree is 16.8 ps deeper than its ``clk`` tree at FF (30.4 ps
at SS, release 1.1 partition views), so pins that arrive together would
leave its ``clk_adapt`` registers 16.8 ps behind its ``clk`` registers, most
of the 20 ps between the levels. The top therefore sets the ``clk_adapt``
pin earlier than the ``clk`` pin by a third of that difference, 5.6 ps at FF,
and spends the rest between the levels. The two pins share the branch up to
the split. After it the ``clk`` pin has two buffers and the ``clk_adapt``
pin the gate and one buffer, and the tree stage sizes these four cells in
turn until the pins lie within 5 ps of that aim at FF, or stops. The derate
acts on those cells alone, about 1 ps at FF and 4 ps at SS. The flat timing
script reads both pins of every partition and fails above 18 ps at FF and
16 ps at SS.

The tree stage balances each partition as one group. One count of delay
stages ahead of the shared branch is chosen so that the larger of the
partition's two register offsets from the target is least, and the target
at each corner is the latest midpoint of a partition's two means or of one
of the top's trees. The global route stage measures the groups again on
its routes and adds stages the same way. No stage is added after routing.

Clock tree
~~~~~~~~~~

Each partition has its own tree behind its ``clk`` and ``clk_adapt`` pins,
and the top's tree drives those pins, its own registers and the log SRAMs.
From the ``clk`` port to the registers, with both levels' extracted
parasitics (flat timing), release 1.1 against release 1.0:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers
     - ``clk_adapt`` registers
     - partitions' register means from the top's
   * - SS, 1.1
     - 481.0 to 536.6 ps, skew 55.6 ps
     - 485.7 to 554.3 ps, skew 68.6 ps
     - -38.0 to +15.5 ps (reported)
   * - SS, 1.0
     - 544.9 to 616.8 ps, skew 71.9 ps
     - 576.5 to 706.4 ps, skew 129.9 ps
     - -42.5 to +28.0 ps (reported)
   * - FF, 1.1
     - 293.6 to 319.5 ps, skew 26.0 ps
     - 282.7 to 329.1 ps, skew 46.3 ps
     - -10.8 to +11.0 ps (at most 20)
   * - FF, 1.0
     - 336.8 to 362.7 ps, skew 25.9 ps
     - 336.9 to 445.2 ps, skew 108.3 ps
     - -9.1 to +14.6 ps (at most 20)

The partitions' ``clk_adapt`` pins arrive 5.4 to 5.5 ps before their ``clk``
pins at FF and 8.3 to 8.6 ps before at SS. Inside a partition, from its pins
(the partition's routed database, with the driving cell at the pins), the
insertion delay is the following.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, 1.1
     - ``clk_adapt``, 1.1
     - ``clk``, 1.0
     - ``clk_adapt``, 1.0
   * - SS
     - 157.8 to 173.2 ps, mean 164.6 ps
     - 188.7 to 222.1 ps, mean 209.3 ps
     - 178.6 to 200.2 ps, mean 193.1 ps
     - 198.4 to 225.9 ps, mean 218.5 ps
   * - FF
     - 91.1 to 102.1 ps, mean 96.2 ps
     - 103.8 to 126.4 ps, mean 117.8 ps
     - 104.7 to 117.6 ps, mean 112.6 ps
     - 109.5 to 126.9 ps, mean 122.3 ps

Reset
-----

``rst_n`` is registered at the north centre (stage 1), then once per
destination in the top (stage 2), and once more at the destination (stage 3):
the top's logic and each partition's logic see the same three registers and
leave reset on the same edge. The partition's ``rst_n`` port carries stage 2,
and its own input register is stage 3.

Every control register has a synchronous reset: flags, counters, state,
configuration, taps, shadow taps, integrators and the loop. Every flop is a
scan flop, and no ASAP7 scan flop has an asynchronous reset.

The minimum reset is 6 cycles of ``rst_n`` low. It covers the three-stage
reset pipeline, one ``clk_adapt`` period (two cycles) so that the adaptation
registers see the reset at one of their own edges whatever the divider's
phase, and the one-cycle transfer from ``clk`` to ``clk_adapt``. Shorter
pulses are not supported. A reset at the minimum length clears every
register that the bench can observe, from any state.

Restart is the second reset, of the adaptation alone. It is a request that
acts at one window start and has no length.

Nothing is accepted in reset: input cycles dropped by reset give no answer
and no output, and the first accepted cycle c0 is also the first cycle in
which a packet is taken.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - where
     - use
     - clocks
   * - ``fakeregfile_128x64``, 1R1W, 8.36 x 33.6 um
     - 8
     - two per partition
     - window SRAM per polarization
     - write ``clk``, read ``clk_adapt``
   * - ``fakeram_256x64``, 1RW, 16.72 x 42.0 um
     - 2
     - top
     - tap log and error log
     - ``clk``

Each macro stands behind a wrapper. The regfile wrapper ties the write mask
high, since every write is a whole word. Both macros have a typical Liberty
view only, so they carry a 10% derate, and figures that rest on them are
estimates. Their power is taken as 1.2 mW and 1.5 mW. Their inputs need 50 ps
of hold at every corner.

Power
-----

Each partition has M1 and M2 rails and M5 straps, which also cross its
regfiles' M4 supply pins. The top adds M5 straps of its own, M8 straps over
the whole strip joined to the partitions' M5 straps and to its own, and M9
fingers, VSS centred 20 um before VDD on a 40 um pitch, which are the chip's
landing. The top's drop is judged from feed points on the M9 fingers, two
rows per rail, as the integration notes describe.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.1
     - top, 1.1
     - partition, 1.0
     - top, 1.0
   * - static drop, VDD and VSS
     - 0.22% and 0.28% (at most 0.5%)
     - 1.57% and 2.14% (at most 2.5%)
     - 0.22% and 0.29%
     - 1.70% and 2.26%
   * - power, typical corner, workload activity
     - 25.1 mW
     - 112.8 mW, the block
     - 28.8 mW
     - 128.4 mW

Scan
----

Every flop is a scan flop. The flow swaps flops for ``SDFH`` scan flops,
which have only QN, so chains invert, and stitches 8 chains per partition
and 4 in the top by location. Each chain keeps to one clock. Clock gates are
ICG cells with SE on ``scan_en``, so ``clk_adapt`` equals ``clk`` in shift.

Spare cells
-----------

Both levels carry spare cells from release 1.3, so that a late fix can be
made in the metal layers alone on base layers that have already been made.
A spare cell sits in a cluster of one fixed mix per level, chosen from the
cells that a fix of this design's control logic or datapath would take:
scan flops for a new register or a pipeline stage, two-input gates for a
new condition, XOR and XNOR for a sum or compare bit, inverters, buffers
for a hold fix (RVT ``BUFx2``) or a long net (``BUFx6f``), complex gates,
and ``AO22`` as the select cell, since the kit has no multiplexer. Logic
cells are LVT, so that a fix on a full path still meets setup.

.. list-table::
   :header-rows: 1

   * - cell
     - partition cluster
     - top cluster
   * - ``SDFHx1`` (LVT)
     - 5
     - 1
   * - ``SDFHx4`` (LVT)
     - 0
     - 1
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - 3 and 4
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - 2 and 4
   * - ``XOR2x1``, ``XNOR2x1``
     - 2 each
     - 1 each
   * - ``INVx2``
     - 4
     - 2
   * - ``BUFx2`` (RVT), ``BUFx6f``, ``BUFx4f``
     - 2, 1 and 0
     - 1, 0 and 1
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - 1 each
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 1 and 0
   * - ``AO22x1``
     - 2
     - 2
   * - ``TIELOx1``
     - 5
     - 4
   * - cells, area
     - 41, 5.34 um2
     - 30, 3.43 um2

The top's mix follows the trial of the first planned change (``freq_hold``,
see the release 1.3 record). It takes 17 cells beside the register block
and the loops' shared ki decode: two flops, eight OR2, four NOR2, two NAND2
and an OAI21. The new register drives nine gates on the paths by which ki
enters both loops, which have as little as 53 ps of setup slack at SS, and
in the trial only an x4 LVT flop kept that path positive. So every top
cluster has one ``SDFHx4`` and is richer in OR2 and NOR2 than in other
gates. Every logic input is tied low through the cluster's own tie cells,
at most 16 inputs a tie, and every logic output is left open. A spare flop has D tied, SE on ``scan_en``, and its clock and scan
input connected like any other flop. It takes the ungated clock of the 16
registers nearest to its cluster (``clk``, or ``clk_adapt`` where those
registers use it, which at the top is the output of the top's own
``clk_adapt`` gate), so it is a sink of the built tree, and the scan stitch
puts it on a chain of that clock. A fix therefore never changes the tree or
the chains.

Clusters are placed by the scan swap stage, after the floorplan's area
sum, so neither the synthesized netlist nor the start utilization counts
them. The cluster centres lie on a grid over the partition's core (pitch
26 um across and 27 um along it, 5 by 4) and over the top's centre column
(pitch 27 um across and 39 um along it, 3 by 3). The top has two more
clusters in the north band and one more in the south band on each side of
the column, in boxes 26 um wide. The placer pulls some registers of the
column out into those corners of the bands: tap adaptation capture
registers north, towards the partitions' ``adapt_`` pins, and the upper
bits of the answer delay line south, towards the ``fec_`` pins that carry
the answer. On the 127 um partitions the capture registers spread up to
57 um east of the column, which one box a side left up to 42.8 um from the
nearest cluster. Every standard cell of a partition, and every cell
of the top's centre column, register block, phase loops, tap adaptation and
logger, lies within 25 um of a cluster. A centre that falls on an SRAM, its
halo or its hold-buffer band moves to the nearest free place. The rest of the top's bands holds no cluster. It holds
only port buffers and repeaters of the top's long nets, and a spare flop
there is a clock sink 100 to 240 um from the nearest register. In the first
spare-cell run the top carried four clusters along each band, and the
branches to their flops broke the slew limits (463 ps at a leaf buffer's
input against 320 ps, 115 ps at a spare flop's clock pin against 60 ps) and
the port skew limit (a spare flop 204 ps after the mean against 114 ps), so
those clusters were dropped. A fix out in a band is a buffer or an inverter
on an existing net, which can take a spare from the nearest column cluster,
up to 260 um away, or wait for a base-layer change.
Clusters are fixed in place, and every cell but the flops is marked
dont_touch, so buffer removal, repair and the tree leave them alone. The
flops are left free of dont_touch because the tree and the chains connect
them, and OpenROAD refuses a connection to a dont_touch cell.

Frequency hold
--------------

``CONTROL[3]`` (freq_hold, see the interface's "Frequency hold") holds the
frequency registers of both phase loops. Two registers carry it:

.. list-table::
   :header-rows: 1

   * - register
     - loaded
   * - ``freq_hold``
     - at edge n+2 of a ``CONTROL`` write with bit 3 of its data, cleared by reset
   * - ``u_registers.hold_read_2``
     - at every edge with a ``CONTROL`` read and freq_hold (edge n+2 of the read)

The loops take ki gated to 0 while freq_hold is 1, and ``LOOP_GAIN`` keeps
reading the ungated ki. The read-back goes through its own register into
bit 3 of ``answer_3``, not into the read select before ``data_2``, which is
the top's tightest setup path, so the answer stays in cycle n+8.

Skew readout
------------

A transmitter that delays its I branch by a fraction tau of a symbol, with a
band-limited (Nyquist) pulse, gives at one sample per symbol

``xI[k] = sI[k] + tau sI[k-1] - tau sI[k+1]``

to first order, since the sinc pulse has slope -1 at the next symbol and +1
at the one before. The filter that undoes it has ``hII[-1] = +tau`` and
``hII[1] = -tau`` (in units of hII[0]), so ``hII[-1] - hII[1] = 2 tau hII[0]``.
The same holds for Q, and the firmware's estimate of the skew, I against Q,
is

``skew = ((hII[-1] - hII[1]) - (hQQ[-1] - hQQ[1])) / (hII[0] + hQQ[0])``

The skew runs add a noise of 1.0 per component in input LSBs (an SNR of
about 25 dB). At that noise the estimate must lie within 0.03 symbol of the
applied skew for skews up to 0.2 symbol, which is the tolerance that the
skew runs state. The estimate is first-order and reads slightly low, and
lower at more noise. For a skew of 0.2 it reads about 0.18 at 2.0 per
component and 0.16 at 3.0. The bench's skew run applies +0.150 to X and
-0.100 to Y. The skew_range run adapts with no skew and reads the taps, then
applies -0.200 to X and +0.200 to Y, adapts from there and reads them again,
so that the readout is judged at zero and at the far end of each sign. Each
run's tap answers are compared bit for bit with the reference model.

Bench figures
-------------

The sustained workload prints ``FIGURE symbols_per_cycle``, the output
symbols with ``fec_valid`` high and ``fec_overhead`` low over the accepted
input data cycles, which must be 16.

The loop latency is measured with a phase step. If the input turns by a
fixed angle from input cycle n on, the first output whose rotation differs
from the no-feedback response is that of input cycle n+13, which leaves on
``fec_`` in cycle n+21. The latency is that difference less 8 (the output
pipeline) plus 3 (the input register and rotator), 16.

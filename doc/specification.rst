Harebell-SFS splitter specification
===================================

The splitter is the motion-compensated subframe splitter of a 4K pixel-shift
projector processor. It reads two consecutive 4K frames (A, the older, and
B) from memory, estimates block motion between them, interpolates two
subframes at their own display instants ``t0`` and ``t1``, averages each onto
its lattice of a 1080p panel that shifts half a pixel diagonally, and writes
both subframes back to memory. A panel reader streams the stored subframes
to the panel at 1080p and 240 Hz. The ports, memory layouts and registers are
in the interface specification (the page Splitter interface).

The block is one flat level, top module ``splitter``, in ASAP7 at a core
clock of 1.475 GHz. It is built with two lanes (``LANES`` = 2), the count
that came nearest the planned size at the first synthesis; two lanes make at
most 2 pixels a cycle, above the 1.35 that 4K at 120 Hz needs.

Operation
---------

The host writes the pass settings over the ring and commits them. The core
then runs one pass on the pair:

#. The fetch unit fills the luma windows of both frames, two block rows
   ahead of the lanes.
#. The matcher finds a forward (A to B) and a backward (B to A) vector for
   every 8 x 8 half-resolution luma block, row by row.
#. The vote checks each block's vectors against its 3 x 3 neighbourhood and
   sets the block's vector and blend weight, one row behind the matcher.
#. The fetch unit reads the color source region that each block's vector
   needs from both frames into the color windows.
#. The lanes interpolate the 4K pixels of each block at both instants.
#. The split filter averages 2 x 2 cells of the ``t0`` result onto the
   phase-0 lattice and of the ``t1`` result onto the phase-1 lattice.
#. The frame writer writes both subframes and the pass's vector field.

The pass ends when the last write response has returned. The panel reader
then shows the new set, phase 0 and then phase 1.

We work in stripes. A stripe is one block row: 8 half-resolution lines, or
16 4K lines. Block row ``m`` of the matcher is stripe ``m`` of the lanes.

Matcher
-------

The matcher runs a recursive search on 8 x 8 blocks of the half-resolution
luma planes (``W/2`` x ``H/2`` samples). For the forward direction the
reference frame is A and the search frame is B; for the backward direction
they swap. Block ``(bx, m)`` has its origin at ``X = 8*bx``, ``Y = 8*m``.

Blocks are visited in raster order. For each block and direction, six
candidate vectors are scored:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Index
     - Kind
     - Vector
   * - 0
     - zero
     - ``(0, 0)``
   * - 1
     - spatial, above
     - this pass's winner at ``(bx, m-1)``; ``(0, 0)`` when ``m = 0``
   * - 2
     - spatial, above right
     - this pass's winner at ``(bx+1, m-1)``; ``(0, 0)`` when ``m = 0`` or
       ``bx = BW-1``
   * - 3
     - temporal
     - the previous pair's vector at ``(bx, m)`` from VEC_IN; ``(0, 0)``
       when FLAGS bit 0 is clear
   * - 4
     - spatial, left
     - this pass's winner at ``(bx-1, m)``; ``(0, 0)`` when ``bx = 0``
   * - 5
     - random update
     - candidate 4 plus an update ``u`` (below)

Every candidate is clamped in two steps: first ``vx`` to [-28, 28] and
``vy`` to [-11, 11], then so that the displaced block lies inside the frame,
``vx`` to [``-X``, ``W/2-8-X``] and ``vy`` to [``-Y``, ``H/2-8-Y``].
Candidate 5 adds ``u`` before clamping.

The cost of a candidate is

``SAD = sum over 0 <= i, j < 8 of |R(Y+j, X+i) - S(Y+vy+j, X+vx+i)|``

plus a penalty: 0 for candidates 0, 1, 2 and 4, 8 for candidate 3 and 32
for candidate 5. The candidate with the lowest cost wins, and a tie goes to
the lower index. The winner's vector is kept for the vote, and the vector
pair is written to the vector field. The winner's SAD is not kept, because
no later step reads it.

The update comes from a 16-bit Galois LFSR, loaded with 0xACE1 at the start
of every pass and stepped once after every block (``s = (s >> 1) ^ (s[0] ?
0xB400 : 0)``). For the block in hand, with ``dxs = [1, -1, 2, -2]`` and
``dys = [0, 1, 0, -1]``, the forward update is ``(dxs[s[1:0]],
dys[s[3:2]])`` and the backward update ``(dxs[s[5:4]], dys[s[7:6]])``. The
first block of the pass uses the loaded value.

The matcher scores one candidate a cycle, alternating forward and backward,
so each direction has its six candidates in 12 cycles. The candidates that
do not depend on the previous block's winner (0 to 3) are issued first. The
recursion loop, from one block's winner through candidate 4's window
address, the window read, the SAD and the compare to the next block's
winner, is at most 12 core cycles. Two more cycles load the reference blocks,
so a block takes 14 cycles when no fetch write stalls the matcher.

Vote
----

The vote handles block row ``m`` once the matcher has finished row ``m+1``
(or row ``m`` is the last). For block ``b`` let ``F = Vfwd(b)`` and ``G =
-Vbwd(b)``, the backward vector turned to point from A to B. The
neighbourhood is the 3 x 3 blocks around ``b`` that lie inside the frame,
``b`` included. For a vector ``v``,

``support(v) = sum over neighbours n of [|Vfwd(n) - v| <= TSIM] +
[|-Vbwd(n) - v| <= TSIM]``

where ``|.|`` is the sum of the absolute components and ``[.]`` is 1 when
true. The block's vector is ``F`` if ``support(F) >= support(G)``, else
``G``. Its consistency score ``c`` is the support of the chosen vector
(0 to 18), and its blend weight is ``w = clamp(2*c - TLOW, 0, 16)``.

Fetch budget
~~~~~~~~~~~~

The color fetch reads a rectangle of each frame for every block, and its
size grows with the vector. At the largest vectors a block needs up to 780
beats against 102 in a still scene, so a field of such vectors, or one
that alternates from block to block as noise can give, would need far more
than the lanes and the R channel can carry. The vote therefore holds each
stripe to a budget of ``P = 104`` beats a block on average (Budgets derives
it).

For a vector ``v`` and instant ``t``, let ``ix(t) = floor(-t*vx / 128)`` and
``iy(t) = floor(-t*vy / 128)``, the whole offsets of the lanes' samples
into frame A. With ``lx`` and ``hx`` the lower and the higher of ``ix(T0)``
and ``ix(T1)``, and ``ly`` and ``hy`` likewise, a block's rectangle has
``rows(v) = 17 + hy - ly`` rows, and its cost is

``cost(v) = rows(v) * (beats(lx, hx) + beats(lx + 2*vx, hx + 2*vx))``

where ``beats(a, b) = floor((16 + b) / 8) - floor(a / 8) + 1`` counts the
8-pixel beats of a row in one frame (frame A, then frame B moved by
``2v``). When a block has the same final vector as the block to its left in
the same stripe, its rectangles are the left block's moved by 16 columns,
and the fetch reads at most two new beats in each row of each frame (see
Windows), so its cost is ``shared(v) = 4 * rows(v)``. Both figures are taken
before the fetch clamps the rectangles to the frame, so a block never reads
more than its cost. The zero vector costs 102 at any ``T0`` and ``T1``, and
68 when shared. The budget is derived for ``|T1 - T0|`` up to 174. A shared
block stays within ``P`` while its rectangle has at most 26 rows, which
holds for ``|vy|`` up to 9 at the default instants and up to 6 at ``|T1 -
T0|`` = 174. A run of larger vertical vectors costs more than ``P`` even
when shared (112 at ``|vy|`` = 11 and the default instants, 128 at 174), so
it lasts only as long as the credit and then falls back.

The vote keeps a credit ``C`` for the stripe in hand, set to ``C0 = 408``
before its first block. For each block in raster order it adds ``P`` to
``C`` and then takes the first of these choices whose charge is at most
``C`` and whose rectangles fit the window beside those of the blocks to its
left (see Window span below):

#. the block's own vector and weight, as above,
#. the final vector of the block to its left in the same stripe, with
   weight 0 (for the first block of a stripe, the zero vector),
#. the zero vector with weight 0, which is taken whatever its charge and
   span, so every block gets a choice.

It then takes that charge from ``C``. The charge of a choice is its cost,
``shared(v)`` when ``v`` equals the left block's final vector and
``cost(v)`` otherwise, but never less than ``F = 102``. The floor is the
cost of an unshared zero vector, so only shared blocks are raised to it, and
a still or slowly moving run banks at most ``P - F`` = 2 beats a block
(Budgets derives ``F``). The third choice always fits the credit, because
``C`` is at least ``P`` after the addition and no charge of the zero vector
exceeds 102. A stripe of ``BW`` blocks therefore never reads more than
``408 + 104*BW`` color beats, which is 105.7 a block at ``BW`` = 240, and
``C`` stays between 0 and ``408 + 104*BW``. The advance ``C0`` is the
largest cost at ``|T1 - T0|`` up to 174 (512, the vector (24, 11) at ``T0``
= 0 and ``T1`` = 174) less ``P``. The first block of a stripe can then take
any vector at those instants, and a smooth pan does not fall back at the
left edge of the picture.

A block that takes the second or third choice is a fallback block. Its
weight is 0 because the vote measured consistency for another vector, so the
lanes show the nearer frame's sample along the fallback vector. In a smooth
pan the blocks share their rectangles and fall back only where a shared
block costs more than ``P``, as above. In a field that changes from block to
block, the second choice lets a fallback block repeat its left neighbour's
vector at the shared cost, and a field whose vectors swing from side to side
falls back where a block would not fit the window.

The budget is paid for in weight. In fields of large vectors roughly twice
as many blocks fall back as under release 1.3's budget, and in
wide_alternating nearly every block does (the table of full-width cases in
Budgets gives the counts, and run record 43 those of release 1.3). The budget and the window span change only the
vote's results. The vector field that the pass writes holds the matcher's
winners as before, so the next pair's temporal candidates never see a
fallback. A pass abort or a core reset clears ``C`` and the span history
with the rest of the vote.

Window span
~~~~~~~~~~~

The color fetch starts a block only when its rectangles and those of every
block in flight lie within 16 beats of each frame (see Windows), and it
must run ``K = 3`` blocks ahead of the lanes to cover the read latency
(Budgets derives ``K``). The vote therefore refuses a choice whose
rectangles would not fit beside those of the ``K`` blocks to its left. Away
from the left and right frame edges such a choice would hold the fetch until
the lanes catch up.

The rectangles are the full ones that ``cost(v)`` counts, before the clamp
to the frame, over both instants. Counted in beats from the block's first
beat, frame A covers beats ``floor(lx / 8)`` to ``floor((16 + hx) / 8)``
and frame B beats ``floor((lx + 2*vx) / 8)`` to ``floor((16 + hx + 2*vx) /
8)``. The rectangles of the block ``j`` places to the left lie ``2*j``
beats lower, since a block is 16 columns wide. A choice fits when, in each
frame, the last beat of the highest rectangle less the first beat of the
lowest is at most 15, taken over the choice's own rectangle and the
rectangles of the final choices (fallbacks included) of the blocks 1 to
``K`` places to its left in the same stripe. Near the start
of a stripe only the blocks that exist count, so any choice of the first
block fits. A choice is taken only when it fits both the credit and the
window. The zero vector, the last choice, is taken even when it does not
fit the window. With ``K = 3`` that cannot happen. The rectangles of the
three blocks to its left already fit together, and none begins more than 7
beats before its own block's first beat, so the zero vector's beats 0 to 2
either lie inside their span or stretch it to at most beats -13 to 2.

For example, at ``T0`` = 64 and ``T1`` = 192 the vector (28, 0) covers
beats -6 to 0 of frame A and 1 to 7 of frame B, and (-28, 0) covers 1 to 7
and -6 to 0. Say the third block of a stripe has two blocks to its left
that both ended with (-28, 0). Their frame-B rectangles lie at beats -10
to -4 and -8 to -2, and the block's own (28, 0) would stretch frame B to
beat 7, 18 beats in all, so it is refused. The left block's (-28, 0), at
beats -6 to 0, keeps frame B within beats -10 to 0 and frame A within -3
to 7, so the block takes it if the credit covers its shared charge.

Near the left and right frame edges the rule is stricter than the fetch.
The fetch clamps columns to 0 to ``W-1`` before it counts beats, but the
vote counts the beats of a rectangle that lie outside the frame too, so it
can refuse a choice that the fetch would start beside the three blocks to
its left. Such a block falls back with weight 0 although it did not have
to. Clamping only narrows a span, so every choice that the vote admits fits
the fetch as well, and the stricter rule costs neither a held fetch nor a
wrong pixel. Since a rectangle begins at most 7 beats before its block's
first beat and ends at most 9 beats after it, only blocks 0 to 3 reach
left of the frame and only the last four blocks reach right of it. A block
is refused this way only when one of these lies among itself and the three
blocks to its left, which leaves blocks 0 to 6 and the last four blocks of
a stripe.

For example, at ``T0`` = 64 and ``T1`` = 192 let blocks 0 to 2 of a stripe
end with (28, 0), (-8, 0) and (28, 0), and let block 3 have the own vector
(-24, 0), at beats 1 to 6 of frame A. Counted from block 3's first beat,
block 0's frame-A rectangle lies at beats -12 to -6, so frame A spans 19
beats and the vote refuses (-24, 0). The block takes (28, 0) from the left
with weight 0. The fetch reads block 0's rectangle only from column 0
onwards, which is beat -6 counted from block 3, so it would have fitted
frame A into 13 beats and frame B into 12.

Lanes
-----

Each lane makes one 4K pixel a cycle. For the pixel at ``(x, y)``, at instant
``t`` (T0 or T1, a fraction ``t/256``), the block ``(x/16, y/16)`` gives the
vote's vector ``v`` and weight ``w``. In 4K pixels the vector is ``2v``.

The offset into frame A is ``-t*2v`` rounded down to 1/16 pixel:

* ``ox = floor(-t*2*vx / 16)`` and ``oy = floor(-t*2*vy / 16)``, in units of
  1/16 pixel (an arithmetic shift right by 4 of the product),
* ``ix = floor(ox / 16)``, ``fx = ox mod 16``, and likewise ``iy``, ``fy``.

Frame A is sampled at ``(x + ix, y + iy)`` and frame B at ``(x + ix + 2*vx,
y + iy + 2*vy)``, both with the fraction ``(fx, fy)``. Because ``2v`` is whole,
this is exactly the point ``p + (1-t)*2v`` to the same rounding. The four
samples of a frame are at columns ``x0 = clamp(xa, 0, W-1)`` and ``x1 =
clamp(xa+1, 0, W-1)`` and rows ``y0 = clamp(ya, 0, H-1)`` and ``y1 =
clamp(ya+1, 0, H-1)``, where ``(xa, ya)`` is the unclamped point. Each 10-bit
channel is

``S = ((16-fx)*(16-fy)*P00 + fx*(16-fy)*P01 + (16-fx)*fy*P10 + fx*fy*P11 + 128) >> 8``

with ``P01`` at ``(y0, x1)``, ``P10`` at ``(y1, x0)`` and ``P11`` at ``(y1,
x1)``. The two samples are then blended with

``alpha = (w*t + (16-w)*fb) >> 4``, where ``fb = 256`` if ``t >= 128``, else 0,

``out = ((256-alpha)*SA + alpha*SB + 128) >> 8``

for each channel. A block with full weight is interpolated along its vector;
a block with no weight shows the nearer frame's sample along its vector.

Within a stripe the lanes walk column pairs (columns ``2k`` and ``2k+1``)
from left to right. In each column pair they go down the stripe one 2 x 2
quad a cycle, rows ``2q`` and ``2q+1`` for ``q`` from 0 to 7, making each
quad at ``t0`` and then at ``t1``. Four lanes make a quad in one cycle and
two lanes in two. A quad at one instant reads a 3 x 3 source region of each
frame, which lies in at most 3 rows and 2 words of the color window.

Split filter
------------

Phase 0 of the subframe is the ``t0`` result averaged over the cells
``(2i..2i+1, 2j..2j+1)``, and phase 1 the ``t1`` result averaged over
``(2i+1..2i+2, 2j+1..2j+2)``. Each channel is ``(a + b + c + d + 2) >> 2``.
Beyond the last line and column the ``t1`` result repeats its last line
(``H-1``) and column (``W-1``), so every phase-1 pixel exists.

A phase-1 cell straddles quads and stripes. The filter keeps the right
column of the previous column pair in registers and the last 4K line of each
stripe's ``t1`` result in the line buffer, and completes the last phase-1 row
of a stripe while the next stripe's first quads arrive. After the last stripe
it flushes the line buffer against the repeated last line.

The filter gives one subframe pixel per quad: a phase-0 pixel for each ``t0``
quad and a phase-1 pixel for each ``t1`` quad. The frame writer collects 8 x 8
tiles of each phase and writes each tile row as one beat.

Windows
-------

The luma window of each frame holds 32 half-resolution lines by 512
samples. Source row ``r`` and column ``c`` lie at line ``r mod 32`` and
column ``c mod 512``, 8 samples a 64-bit word, so word ``(c mod 512) / 8``.
Both frames are spread over all 16 ``fakeram_256x64`` macros: bank ``(line
mod 8)*2 + (word mod 2)``, address ``frame*128 + (line/8)*32 + word/2``. Any
8 x 8 candidate, aligned or not, reads at most one word from each bank, so
one candidate is read every cycle.

For block row ``m`` the fetch reads source rows ``8m-11`` to ``8m+18`` that
lie inside the frame, for both frames, in slots of 32 columns (one AXI beat
a row), from left to right. The fetch of row ``m`` starts only when the
matcher has finished row ``m-1``. Slot ``j`` is written only when the
matcher's block in hand has ``8*bx - 28 > 32*j - 512 + 31``, so it never
replaces data that the matcher still needs. The matcher starts block ``bx``
only when every slot up to column ``min(8*bx + 35, W/2 - 1)`` is written.

The color window of each frame holds 64 lines by 128 pixels, 4 pixels a
128-bit word, in 8 ``fakeram_256x128`` macros. Source row ``r`` and column
``c`` lie at line ``r mod 64`` and word ``(c mod 128) / 4``: bank ``(line mod
4)*2 + (word mod 2)``, address ``(line/4)*16 + word/2``. The 3 x 3 source
region of a quad covers 3 consecutive lines and 2 consecutive words, so 6
different banks.

For each block the fetch reads, from each frame, the rectangle that both
instants' samples of the block need (after clamping), in whole 8-pixel
beats. A block whose vector equals that of the block to its left in the
same stripe reads, in each row of each frame, only the beats after the left
block's last clamped beat, and where there are none, the last beat of its
own clamped rectangle (the row's last beat inside the frame at the right
edge, beat 0 at the left). The columns it skips were
written by the run of blocks with the same vector, and no other color write
comes between them and this block. A rectangle is at most 16 + 22 + 2 = 40 rows and 16 + 56 +
2 = 74 columns, and lies in lines ``16m-22`` to ``16m+38``, so the 64-line window
never holds two rows of one stripe at one line. A block is in flight from the
start of its fetch until the lanes have finished it. A block's fetch starts
only when its full rectangles (not the shared part) and those of every block
in flight lie within 16 consecutive beats of each frame (128 columns, counted
in whole beats), so no beat replaces data that the lanes still need. The
vote's window span (see Fetch budget) makes sure that a block fits beside
the three blocks to its left, so the fetch can always start a block while
the lanes work on the third block to its left. At
the turn of a stripe the fetch waits until the lanes have finished the
stripe.

The vector rows hold six rows of matcher results (forward and backward for
rows ``m-1``, ``m`` and ``m+1`` as the vote needs them) and two rows of vote
results, one word a block.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Frequency
     - Period
     - Relation
   * - ``clk_core``
     - 1.475 GHz
     - 677.9 ps
     - main clock
   * - ``clk_fabric``
     - 737.5 MHz
     - 1355.8 ps
     - same PLL, rising edge on every second core edge, timed with the core
       both ways
   * - ``clk_panel``
     - 148.5 MHz
     - 6734.0 ps
     - asynchronous
   * - ``clk_ring``
     - 100 MHz
     - 10000 ps
     - asynchronous
   * - ``clk_test``
     - 100 MHz
     - 10000 ps
     - scan shift, on all four clock ports

Every clock enters at the middle of the south edge and has a tree of its
own in one Vt class. Each domain has a reset synchronizer and a synchronous
reset downstream, because ASAP7 scan flops have no asynchronous reset. In
scan test (``test_mode`` high) every clock gate is open and every reset
comes straight from its pin. The scan chains (16, ``scan_in`` and
``scan_out``) are stitched by location after placement, within one clock
domain where possible, with a lockup latch where a chain changes domain.

Skew is held per domain. The 60 ps target applies to the tree of each
functional clock over its register and memory clock pins, at the slow and
fast corners, and ``scripts/check_clock_tree`` reads it from the flow's late
arrivals. In scan shift ``clk_test`` enters on all four clock ports and runs
through the same four trees, so each domain has the same skew in shift as in
functional mode (sign-off puts every register within 0.05 ps of its
functional arrival), and the target holds in shift too. The spread of
``clk_test`` across all four trees is not the skew of any one tree and has
no target. It appears as clock skew on the paths that cross between domains
in shift, and these meet hold at every corner (at least +11.2 ps on the
standard grade and +14.1 ps on the fast grade, both at FF). The sign-off
command's figure ``clock_skew_ns`` is the widest spread of any one SDC clock
in any mode and corner, without the memories, and is this spread: 55.5 ps
on the standard grade (run 35: ``clk_test`` at SS, from a ``clk_core``
register at 227.5 ps to a ``clk_panel`` reset synchronizer at 283.0 ps) and
66.2 ps on the fast grade (run 34: ``clk_test`` at SS, from a ``clk_panel``
register at 233.6 ps to a ``clk_core`` register at 299.8 ps). Per domain,
sign-off's own sinks give at most 43.3 ps on the standard grade and 53.3 ps
on the fast grade (``clk_core``).

Crossings
---------

The core and fabric domains are synchronous, so their crossings are plain
timed paths. The core learns the fabric phase from a fabric register that
toggles every fabric cycle. Core to panel goes through the panel FIFO
(Gray-coded pointers with two-flop synchronizers, flushed through a
synchronized request and acknowledge). Settings cross from the ring to the
core as held registers qualified by a synchronized toggle; status returns
through synchronizers. The panel output copies the panel timing registers
in every cycle of its own reset and runs on the copy, so what the panel
reads is static while it runs, whatever the ring does. Each reset input has
its own synchronizer, and ``rst_ring_n`` also a two-flop synchronizer in
pass control, whose flag holds start at the pin's fall.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Core cycles in a 120 Hz frame (1.475 GHz / 120)
     - 12,291,667
   * - Lane cycles for both instants of a 4K pair, 2 lanes (2 x 3840 x 2160 / 2)
     - 8,294,400 (67%)
   * - Matcher cycles (32,400 blocks x 14)
     - 453,600 (4%)
   * - AXI read capacity a frame (32 bytes at 737.5 MHz / 120)
     - 196.6 MB
   * - Sustained output for 4K at 120 Hz (2 x 3840 x 2160 / 12,291,667)
     - 1.35 pixels a core cycle

A block's color rectangle in a still scene is 17 rows by 3 beats in each
frame, 102 beats or 204 core cycles for its 512 output pixels, so the fetch
carries 2.5 pixels a cycle when the R channel is busy. Luma takes 60 beats
for every 32 columns of a block row (2 frames x 30 rows). Non-panel reads
hold at most 240 beats outstanding, which at the assumed 400 ns read latency
(590 core cycles, 295 fabric cycles) keeps the R channel 81% busy.

The fetch budget ``P`` and the floor ``F`` follow from the lanes' time,
which we measured with counters in a copy of the testbench (a probe, not
kept in the repository) on the full-width cases at both grades. At 1.35
pixels a cycle a block (512 output pixels) has 379 core cycles at either
grade. The lanes spend them as follows:

* 256 cycles issue the block's quads.
* 15 to 18 cycles a block, averaged over the stripe, go to waiting for the
  vote at each stripe turn. The matcher starts row ``m + 2`` only when the
  vote has finished row ``m``, which it does as the fetch plans the last
  blocks of stripe ``m``, so the votes of stripe ``m + 1`` arrive about
  4,000 cycles after the lanes need them. The budget does not change this
  wait (17.9 at most, wide_alternating_128 at 1.6 GHz).
* 5 to 7 cycles a block go to waiting for the first reads of a stripe,
  because the fetch starts a stripe only when the lanes have finished the
  one before (5.1 at 1.475 GHz and 7.2 at 1.6 GHz in wide_pan, whose blocks
  after the first cost less than ``P``).
* Every color beat written costs 0.73 to 0.86 cycles, because a fetch write
  wins its bank and meets the banks of a quad's three lines in three of the
  four line classes (0.86 in wide_alternating, 0.73 in wide_random_174).
* Every beat by which a choice costs more than ``P`` costs up to 1.9 cycles
  of waiting. The three blocks that the fetch runs ahead cover a block's
  reads only up to (3 x 345 - 640) / 2 = 197 beats at 1.6 GHz, and a block
  of more than 240 beats waits a second read latency behind the limit on
  outstanding reads. At ``P`` = 104, a floor of 102 instead of 89 cut the
  fetch waits of wide_alternating_128 at 1.6 GHz from 24.5 to 9.9 cycles a
  block and these excess beats from 11.2 to 3.3 a block (1.85 cycles a
  beat), and those of wide_alternating_174 from 28.9 to 12.8 cycles and
  from 13.5 to 3.3 beats (1.58 cycles a beat).

A stripe reads at most ``P + C0/BW`` beats a block. The beats that costly
choices spend beyond ``P`` are at most what the floor lets cheap blocks bank
plus the advance, ``P - F + C0/BW`` a block. The lanes therefore keep the
goal for any field when

``256 + 17.9 + 7.2 + 0.86 * (P + C0/BW) + 1.9 * (P - F + C0/BW) <= 379``

The floor can be at most 102, because the charge rules raise only shared
blocks to it and an unshared cost is at least 102, so we take ``F = 102``.
With ``C0/BW`` = 1.7 the bound then gives ``P`` at most 104, and we take
``P = 104``. The left side is 379.0 at ``P`` = 104 and 381.8 at 105. The
bound counts every block as reading its whole charge and every banked beat
at the worst wait. The worst measured case, wide_alternating_174 at
1.6 GHz, takes 350 cycles a block (1462 pixels per 1000 cycles).

Each full-width case ran once as ``+test=workload +case=NAME +cases=DIR
+latency_ns=400`` through ``scripts/check_bench_wide``, with the testbench
built in Verilator as ``tools/bench_sim.sh`` builds it and ``-GLANES=4``
for four lanes, at 677.9 ps (295 fabric cycles of latency) and 625.0 ps
(320 fabric cycles). Every run passed the bit-exact compare against the
cases of release 1.4's model. The charges are the model's, summed over
every block of the pass, and the fallback counts do not depend on the grade
or the lane count. The table is at ``K`` = 3, and its first four columns
are pixels per 1000 core cycles.

.. list-table:: Full-width cases, release 1.4
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Case
     - 2 lanes, 1.475 GHz
     - 2 lanes, 1.6 GHz
     - 4 lanes, 1.475 GHz
     - 4 lanes, 1.6 GHz
     - Fallback blocks (of 1920)
     - Beats charged a block
   * - wide_pan
     - 1488
     - 1477
     - 2071
     - 1924
     - 0
     - 102.5
   * - wide_alternating
     - 1518
     - 1507
     - 2249
     - 2130
     - 1826
     - 105.5
   * - wide_swing_x
     - 1528
     - 1514
     - 2182
     - 2069
     - 1416
     - 105.4
   * - wide_swing_y
     - 1511
     - 1499
     - 2237
     - 2094
     - 1643
     - 105.6
   * - wide_alternating_128
     - 1497
     - 1483
     - 2119
     - 2000
     - 1569
     - 105.3
   * - wide_alternating_174
     - 1479
     - 1462
     - 2077
     - 1960
     - 1493
     - 105.3
   * - wide_random_174
     - 1490
     - 1476
     - 2077
     - 1931
     - 1028
     - 105.6

The probe's counters split the lanes' time as below, in core cycles a block
over the lanes' whole pass at 1.6 GHz with two lanes. The rest of each
block is the 256 issue cycles.

.. list-table:: Where the lanes' time goes, 1.6 GHz, 2 lanes
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Case and budget
     - All
     - Vote waits
     - Fetch waits
     - Bank conflicts
     - Color beats written
   * - wide_alternating_174, release 1.3
     - 394.4
     - 17.4
     - 42.8
     - 78.2
     - 104.7
   * - wide_alternating_174, release 1.4
     - 350.3
     - 16.8
     - 12.8
     - 64.7
     - 78.5
   * - wide_alternating, release 1.3
     - 379.5
     - 16.5
     - 17.3
     - 89.8
     - 104.8
   * - wide_alternating, release 1.4
     - 339.8
     - 16.2
     - 9.9
     - 57.7
     - 72.0

The R channel is not the limit on average. At 0.75 x 189.5 fabric cycles a
block (1.6 GHz) the non-panel reads could move 142 beats, of which luma
takes 13 (25,440 beats over the 1920 blocks of every full-width case) and
the vector field less than one. The 129 color beats left exceed the 105.7
that ``P`` and the advance allow, but they arrive only as fast as the limit
on outstanding reads lets them, which is what the 1.9 cycles a beat above
measure.

The span count ``K`` of the vote's window span follows from the read
latency. A block is sure to fit the window only beside the ``K`` blocks to
its left, so its fetch may have to wait until the lanes finish the block
``K + 1`` places to its left. The lanes then make ``K`` blocks before they
need it, while its reads take the read latency (590 core cycles) and then a
beat a fabric cycle, 2 core cycles a beat. At 1.35 pixels a cycle the lanes
have 379 core cycles a block, so ``K`` blocks cover a block of ``c`` beats
when ``379*K >= 590 + 2*c``. ``K = 2`` covers only 84 beats, less than a
still block (102), and ``K = 3`` covers 273, more than ``2P`` = 208 (248 at
1.6 GHz, see Speed grades), so we take ``K = 3``: four blocks in flight
together, half of the fetch's eight. The table above gives wide_swing_x
with ``K = 3``. A run of the same case with ``K = 2`` in the model and the
RTL gave 1525 pixels per 1000 core cycles at 1.475 GHz and 1511 at 1.6 GHz
(1419 fallback blocks), because with ``F`` = 102 the credit seldom allows a
choice that the two blocks ahead cannot cover.

The panel FIFO holds 128 entries of 4 pixels, 862 ns of panel output. A
refill is two beats (one where two would cross a 4 KB boundary or pass the
end of a subframe) and is issued when four entries are free, counting
refills in flight. It waits behind at most 240 non-panel beats (325 ns) and
the read latency (400 ns), 725 ns in all, while the FIFO holds at least 124
entries (835 ns). A stream starts only once the FIFO holds 124 entries
(Splitter interface, Panel output), so the budget holds from its first
frame.

Timing at 677.9 ps with 5% OCV, 20 ps setup uncertainty and scan flops
(SDFHx1 clock-to-output 71 ps and setup 25 ps at SS) leaves (677.9 - 20 - 25
- 1.05 x 71) / 1.05 - 15 = 517 ps, so we pipeline to about 510 ps of logic a
stage, about 13 LVT gate levels. Every macro has registers directly at its
inputs and outputs, because a macro's clock-to-output (218 ps typical,
derated 10% as a typical-only view) leaves no room for logic in its cycle.

Speed grades
------------

The block comes in two speed grades from the same RTL, outline, pin
places, memories and targets. The standard grade runs the core at
1.475 GHz (677.9 ps); the fast grade runs it at 1.6 GHz (625.0 ps), with
the fabric at half the core's rate in both (1355.8 ps and 1250.0 ps). The
panel, ring and test clocks, the port budgets (AXI 610 ps each way, panel
2.7 ns, ring 5.5 ns), uncertainty, OCV, insertion delay (at most 380 ps),
skew (at most 60 ps a domain), hold cells (at most 6% a scene), SLVT (at
most 28%), one Vt class in the clock network, M1 to M7, the 1% IR share,
the cell ceiling, the throughput goal and the outline are the same. The
fast grade drops into the same place at the top: its LEF outline and pins
equal the standard grade's. ``make GRADE=fast`` builds it into
``build/fast/``; the SDC takes the core period from ``GRADE`` and derives
the fabric period and every bound below from it.

Budgets at 625.0 ps, each against what release 1.1's layout gave when
timed at 625.0 ps (runs/, run 31; flow extraction, SS for setup and FF for
hold):

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Path
     - Budget at 625.0 ps
     - Release 1.1's layout
   * - Core stage
     - (625.0 - 20 - 25 - 1.05 x 71) / 1.05 - 15 = 466 ps of logic (517 at
       677.9), about 12 LVT gate levels
     - -32.6 ps, 251 endpoints short
   * - AXI input and output registers (fabric, 800 MHz)
     - 1250.0 - 610 - 40 = 600 ps from the mean clock arrival for the port
       buffer, wire and setup, or clock-to-output (705.8 at 737.5 MHz); hold
       at FF does not depend on the period
     - setup +24.1 ps (inputs), above +150 (outputs); hold +26.6 and
       +26.7 ps
   * - Macro reads
     - 625.0 - 20 - 1.10 x 218 = 365 ps from the memory's clock for the wire
       into its pin register and that register's setup
     - above +150 ps
   * - Macro writes
     - one core cycle from the pin register to the memory's input pin,
       against the memory's setup derated by 1.10
     - +86.9 ps
   * - Recursion loop
     - 12 core cycles a block and direction (7.5 ns at 1.6 GHz), each stage
       within the core stage budget; the loop is counted in cycles, so the
       matcher's schedule is unchanged
     - +10.2 ps
   * - Clock gate enables (core)
     - the core stage less the gate's clock-to-output and any buffer level
       below it, since an enable is checked at the gate's clock pin, which
       the gate's registers see 35 to 93 ps later: about 432 ps or less
     - among the 251 core endpoints short: 93 enables of the frame writer's
       tile gates and their copies
   * - Fabric to core, core to fabric
     - one core period from either edge, 625.0 - 40 ps less setup, less the
       launch tree's late arrival over the capture tree's early one: the two
       trees share no cell, so there is no reconvergence credit, and the
       core's whole spread falls on the crossing (533.9 ps on the worst path
       of run 31, against 567.5 without the trees)
     - +1.3 ps and -23.4 ps (24 endpoints, the frame writer's beat slot
       into the AXI write data register, whose data pin also carries four
       hold cells, 119.2 ps)
   * - Crossings to and from the panel and ring clocks, reset pins
     - ``set_max_delay`` of one core period, 625.0 ps
     - above +150 ps

A 120 Hz frame has 13,333,333 core cycles at 1.6 GHz, so 4K at 120 Hz needs
1.244 pixels a cycle. The throughput goal stays at 1.35 pixels a cycle, the
standard grade's, so it holds with 8% to spare. The read latency of 400 ns
is 640 core cycles at 1.6 GHz (590 at 1.475 GHz), 320 fabric cycles: the
span count ``K`` = 3 then covers (3 x 379 - 640) / 2 = 248 beats, still
more than ``2P`` = 208. The non-panel reads do not gain from the faster
fabric. 240 beats outstanding over 400 ns is 19.2 GB/s at either grade
(160 MB a frame), so the R channel is 75% busy (81% at 1.475 GHz). ``P``
and ``F`` are derived from the lanes' time at 1.6 GHz (Budgets), so they
hold at 1.475 GHz with more to spare. A panel refill waits at most 240 x
1.25 + 400 = 700 ns against the 835 ns that 124 entries hold.

Release 1.1's 375.3 mW on the workload at TT (an estimate, since the
memories have typical views only) splits into 198.0 mW that the
specification fixes for the memories (6 mW for each of the twenty
256 x 128 memories, 3 mW for each of the other 26), 129.0 mW from the
memories' own views (123.1 mW charged on their clock edges, 5.9 mW of
leakage) and 48.3 mW in the standard cells (26.5 mW in the flops, 18.6 mW
in the clock buffers and gates, 3.2 mW in the rest; 0.3 mW of leakage), by
the instance table of the sign-off power check on the layout of run 32.
The 171.1 mW charged on clock edges scale with the clock, 625.0 ps against
677.9 (x 1.085); the rest does not. At 1.6 GHz that gives about 390 mW,
557 mA a rail at 0.70 V (536 mA at 1.475 GHz). The drop scales with the
current that feeds each spot, between the whole block's ratio (x 1.039)
and the clock's (x 1.085, for a spot fed mostly by clock cells), so
release 1.1's 0.727% would read 0.755 to 0.789%, within the 1% share. The
share is kept by the standard grade's grid and by keeping strong cells off
the memories' edges and out of the channel between the vector-row
memories, where release 1.1's worst drop sits; layouts of this flow have
read up to 0.99% at 1.475 GHz (run 25), which would not fit at 1.6 GHz, so
the drop is judged on each fast layout before detailed routing.

The fast grade keeps the standard grade's floorplan and grid and builds its
trees with the same settings; what only it needs is set in
``flow/grade_fast.tcl``. Closure rebuilds synthesis, placement and the
trees, so skew, which had 6.2 ps of margin at SS in release 1.1, and the
drop are read again at each stage, not carried over. Hold cells follow the
repairs, not the period, except where a setup repair speeds a path that
also holds hold cells.

Closure plan, from run 31. Every class but two meets 625.0 ps on release
1.1's layout, and the two miss by at most 33 ps, so the plan changes no
RTL, floorplan or tree:

1. Synthesis and every repair of the flow run against the 625.0 ps clock,
   with the standard grade's settings. At 677.9 ps the repair took the
   layout from synthesis's estimate (-268 ps) to +20.3 ps after routing,
   and the SLVT share is 6.8% against the 28% cap.
2. What remains is read at placement and on the global routes by class,
   with the clock gate enables as a class of their own. Core paths get Vt
   and sizing (the repair's own moves, with the setup margins of the
   standard grade); the enables get a driver beside each gate copy and
   SLVT on their cone if that is not enough (the frozen RTL cannot move an
   enable a cycle earlier). The core-to-fabric paths into
   ``u_axi_write.w_data`` are a setup and hold window: they are mended on
   the 90-load beat-select branch (split drivers, SLVT there), with their
   hold cells on the branch that needs them rather than on the shared data
   pin, and setup at SS and hold in all four scenes are read together for
   each of them.
3. Hold at FF is thin (+4.7 ps at sign-off on release 1.1), so the routed
   repair keeps its 10 ps margin, and the places where the requirements
   expect fast-corner hold to gather (the fabric-to-core port registers,
   the macro inputs they feed, and scan chains that cross domains in shift)
   are read in each run's hold report. The drop is judged on the fast
   build before routing work goes on: strong cells (strength 10 and up,
   the repair's as well as the tree's) stay 6 um off the macros after every
   repair, and none stands in the 11.8 um channel between the vector-row
   memories, where release 1.1's worst drop sits.
4. Where three attempts, each at its cause, miss a class, the grade's
   setup row stays open with the best figure and the fastest clock at which
   it would pass.

Outcome (runs 33 and 34). Step 1 met setup and hold on the first layout;
no class needed step 2's own work: the AXI write data endpoints have
+36.8 ps of setup at SS and at least +29.4 ps of hold at FF on their data
pins, and the clock gate enables +21.6 ps. Core skew took six layouts,
each at its cause (trim settings of the fast grade in
``flow/grade_fast.tcl``), to reach 58.4 ps at SS. Sign-off on the sixth:
setup +14.5 ps at SS, hold +6.9 ps at FF, 400.7 mW on the workload at TT
(about 572 mA a rail, 2.7% over the estimate above) and a drop of 0.826%,
above the estimate of 0.755 to 0.789% and inside the 1% share. Its worst
point is a group of clock trunk buffers 85 um from any memory, not the
memories' edges; step 3's rule for the repair's strong cells was not
made (design review U4). All four are estimates, resting on typical-only
memory views.

STATUS flags cleared by a write (release 1.3)
---------------------------------------------

Release 1.3 lets the host clear the three sticky flags of STATUS (bit 3 AXI
error, bit 4 panel underrun, bit 5 pass abandoned) with a ring write, so
that a driver can acknowledge an error without a reset. It is built as a
functional ECO on release 1.2's routed layouts, which stay as they are
(``eco/``, the ECO stage and its sign-off configurations).

Why release 1.2 cannot clear them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 each flag is sticky at every level it passes. An error
response sets ``error_seen`` in the AXI read or write port (fabric domain,
cleared only by a fabric reset), which sets ``error_flag`` in pass control
(core domain, cleared only by a core reset), whose synchronized level sets
``error_sticky`` in the ring node. An underrun likewise sets
``underrun_flag`` in the panel output (until a panel reset) and then in pass
control. A ring reset clears the ring's copy, but the core's level sets it
again two ring cycles later, which the testbench's ``refill`` case checks.
Bit 3 therefore clears only after a fabric reset, a core reset and then a
ring reset, bit 4 after a panel, a core and a ring reset, and each of them
disturbs a running panel. A clear in the ring alone would be undone the same
way, so release 1.3 changes the sources too.

Behaviour
~~~~~~~~~

A ring write to STATUS (0x02) clears each of bits 3 to 5 that the written
data holds at 1. A 0 leaves a flag as it is, and the other bits ignore the
write. The write is always accepted (response data 1), also while a commit
is pending, and it changes nothing but the flags.

Each source now carries events instead of a level:

* the AXI ports' ``error_seen`` is high for the one fabric cycle after each
  error response (``RRESP`` or ``BRESP`` other than OKAY);
* the panel output's ``underrun_flag`` is high for the one panel cycle after
  each underrun;
* pass control raises ``error_flag``, ``abandoned_flag`` or
  ``underrun_flag`` in the core cycle after its event and holds it until 36
  core cycles after that flag's own last event, counted by a 6-bit register
  each (``error_hold``, ``abandoned_hold``, ``underrun_hold``). An abandoned
  pass (``abort_now`` outside a core reset) and the synchronized underrun
  are the events of the other two.

32 core cycles are 21.7 ns at 1.475 GHz and 20.0 ns at 1.6 GHz, two ring
periods, so at least one ring edge samples every held flag at least half a
ring period inside it. In the ring, a flag is set in every ring cycle in
which its synchronized input is high, and cleared by a STATUS write that
holds its bit at 1 only in a cycle in which that input is low. An event
reaches STATUS within four ring cycles, and the synchronized input then
stays high for two or three ring cycles, in which a clear of that flag does
not take. The holds are separate, so events of one kind never hold another
kind's flag up.

"No event is lost" means here: after every event, the flag reads 1 at some
time, and it reads 0 again only after a clear that the ring takes once the
event's held level has passed. A clear never hides an event that came after
the clear's own ring cycle. Events between a driver's read of STATUS and
its clear merge into the flag that the clear acknowledges.

The flags and holds of pass control ride through a core reset, so an event
just before one still reaches the ring, and error responses that arrive
during the reset (the AXI port drains the cancelled pass's reads) are
reported as in release 1.2. While the ring is in reset the holds are kept
loaded, so a flag that is up stays up until 36 core cycles after the ring
is alive again, and the ring sees it. The holds are loaded from the fall of
``rst_ring_n`` itself, which a two-flop synchronizer of pass control
brings to the core within three core cycles, until the ring domain's
synchronized reset, passed through a second synchronizer, tells that the
ring has left reset. The four cycles over 32 cover that synchronizer, so a
flag whose event came up to 32 core cycles before the pin fell is still up
when the holds are loaded. Only the core and ring resets
together clear the flags and holds, as at power-up, where every reset is
asserted together for at least four ring cycles. An event in the few core
cycles around their assertion may survive them or not.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Event and clear in the same ring cycle
     - The flag stays set: the event wins
   * - Clear while the synchronized input is still high (up to about
       60 ns after an event, longer while events of that kind continue)
     - The flag stays set. A driver that reads the flag again after
       clearing it sees whether a new event of that kind came
   * - Clear while a commit is pending
     - Accepted. The pending flag, the shadow settings and the commit are
       unchanged
   * - Clear in the first ring cycle after a ring reset ends
     - The ring must carry no flit before the fourth ring cycle after
       ``rst_ring_n`` rises (Splitter interface, Resets). A ring reset clears the ring's
       flags, and a flag whose event came within 32 core cycles before
       ``rst_ring_n`` fell or during the reset comes back within four ring
       cycles of the reset's end. A clear before that does not take
   * - Clear in the first ring cycle after a core, fabric or panel reset
       ends
     - Taken like any other. These resets leave the ring's flags as they
       are and clear no event in flight, except that a fabric reset during
       a pass abandons it and sets bit 5
   * - Error responses to reads that the AXI port drains after a core reset
     - Reported, as in release 1.2
   * - A second event of the same kind after a clear
     - Sets the flag again
   * - Events of one kind while another flag is cleared
     - The other flag clears

New registers and cells
~~~~~~~~~~~~~~~~~~~~~~~

The change needs 15 new flops, the three 5-bit holds of pass control (core
clock), which release 1.4 widens to 6 bits. A register in the ring could not
do their job, because only the core sees the events at their own rate. The ECO stage takes each hold onto the
clock leaf net of its flag register (``error_hold`` beside ``error_flag``
and so on) and puts its five flops in that register's scan chain right after
it. The chain grows by 15 flops and, since each flop inverts, its parity
flips. The other registers keep their names, clocks and chains.
``eco/eco1/registers.txt`` lists the 31 registers whose next state changes:
the 15 new ones, the two ports' ``error_seen``, the panel output's
``underrun_flag``, the three flags of pass control, the ring's three sticky
flags and ``ring_out_data[0]``, which carries the write response. The
netlist comparison of ``eco/cones.py`` fails on a changed register that the
list leaves out, and the sign-off command's equivalence check of the
finished layout against the patched RTL's netlist shows that the list is
whole.

``eco/cones.py`` compares the patched RTL's synthesized netlist with the
routed netlist of release 1.2 by function, and copies each changed register's
cone from the new netlist. It reuses a net of the routed netlist only where
both cones rest on the same 16 leaves (registers and ports) or fewer and
agree on all 65,536 of their combinations, so the reset bypasses, the
address decodes and the ports' input buffers are shared and wider logic is
copied. Equal values on random vectors alone prove nothing about wider
logic: on a trial that reused by them, a comparator that differs from the
new one at one count in 65,536 left ``u_panel_out.underrun_flag`` wrong,
which the routed equivalence check found. The registers whose next state
changes take the new netlist's names, so the routed netlist pairs with it
name by name. On the standard grade the comparison gives 25 changed register
inputs (10 changed and 15 new), 108 new gates and 15 new flops, 35 cells of
the old cones go dead and 9 registers are renamed. On the fast grade the
figures are 124 gates, 15 flops, 34 dead cells and 9 renamed registers.

ECO targets
~~~~~~~~~~~

The stage places each new cell at the middle of the cells it connects to,
with every cell of the start layout locked. It repairs setup, slew and hold
of the new paths with every start cell and untouched net kept as they are,
so the repairs can only size the new cells and buffer the nets that the
edits touched. It takes all fill out for the legalization and places it
again: fill is named by row and site, so the fill of every gap that no new
cell takes comes back as it was. It routes only the touched nets. The
targets, per grade, for the sign-off configurations (``[[goal]]``):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - at most 3,000
     - 123 cells from the netlist comparison (139 on the fast grade), up
       to 40 buffers and hold delay cells of the repairs, and new
       fill in the gaps beside the new cells if fill counts: fill cells are
       one or two sites wide, so about ten for each new cell
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``cells_removed``
     - at most 5,000
     - the dead cells, the renamed registers' old names, and the fill under
       and beside the new cells, about fourteen for each new cell
   * - ``nets_rerouted``
     - at most 1,000
     - about 140 new nets, about 180 start nets that gain or lose a pin, and
       the neighbours that the router moves to fit them

The start cells keep their places and sizes, but the nets that gain a pin
carry more load, so the start layout's paths through them can lose a few
picoseconds. The new paths are short: the ring's at 10 ns, the panel
output's at 6.7 ns, and the core's holds, three 5-bit counters in release
1.3 beside pass control.

Port fixes and fetch budget (release 1.4)
-----------------------------------------

Release 1.4 changes four behaviours at the ports and derives the fetch
budget again. Like release 1.3 it is a functional ECO, here on release
1.3's routed layouts, which stay as they are. The patches are in
``eco/eco2``: ``ports.patch`` for the four port fixes, ``budget.patch`` for
the vote's constants and the model, and ``cases.patch``, which points the
design file's ``large`` and ``noise`` runs at ``tests/cases/release_1_4``.
The testbench patch adds the four bench runs named below. ``make signoff``
builds release 1.2, then release 1.3 on it and release 1.4 on that, and
signs off release 1.4 (``signoff/splitter_eco2.toml``, on the fast grade
``signoff/splitter_fast_eco2.toml``). ``ECO=eco1`` gives release 1.3.

At the ports
~~~~~~~~~~~~

Stream start level
   A frame that follows a blank frame starts a stream. Besides beginning a
   subframe, it is shown only when the panel FIFO holds at least 124 of its
   128 entries, and otherwise it is blank and the next frame tries again.
   The panel FIFO keeps a panel-side register ``read_filled`` for this,
   set while the synchronized write pointer less the read pointer is at
   least ``START_LEVEL`` (124). The write pointer arrives late through its
   synchronizers, so the level never reads more than the FIFO holds. A
   stream starts after reset, when a pass completes onto a blank panel, and
   after every flush (an underrun, a core, fabric or panel reset). The level
   is the one that the refill budget assumes (Budgets), so the budget holds
   from a stream's first frame. Bench run ``+test=empty_start``.

Core ready after a core reset
   After a core reset the read port's drain, in the fabric domain, ends
   only when no read burst is open and the write port has no write awaiting
   its response (``wr_idle``). Until then ``rd_port_ready`` is low, STATUS
   bit 1 reads 0 and a commit waits (Splitter interface, Pass start). This
   is the interface's rule for a core reset, that the port completes every
   write it has addressed before it reports ready, now applied to the
   responses as well. Bench run ``+test=write_drain``.

Flag holds around a ring reset
   Pass control synchronizes the ``rst_ring_n`` pin itself, in the
   two-flop ``u_ring_pin_sync``, and keeps the three holds loaded while
   either that synchronized pin is low or the ring domain's synchronized
   reset, through its own synchronizer, says that the ring is in reset. The
   holds have 6 bits and are loaded with 35, so a flag stays up 36 core
   cycles after its own last event: 32 that cover two ring periods, up to 3 for
   the pin's synchronizer, and 1. An event up to 32 core cycles before the
   pin falls, or during the reset, is therefore set again in STATUS within
   four ring cycles of the reset's end, which keeps the rule that no event
   is lost (STATUS flags cleared by a write, Behaviour). Bench run
   ``+test=ring_flags``.

Panel timing copies
   The panel output holds ``h_active_copy``, ``h_total_copy``,
   ``v_active_copy`` and ``v_total_copy`` (64 flops), loaded from the
   ring's registers 0x30 to 0x33 in every panel cycle while the panel
   domain is in reset, and its counters, active window and look-ahead run
   on them. A ring reset alone, or a write, while the panel runs changes
   nothing on the panel until its next reset. The ring's registers still
   return to their reset values on a ring reset and read back so. The host
   must write them only while ``rst_panel_n`` is asserted and keep them
   until three panel cycles after it rises (Splitter interface, Registers).
   The SDC's ring-to-panel bound and the reason of the static crossing in
   the sign-off configuration rest on this rule. Bench run
   ``+test=ring_alone``.

Fetch budget
   ``P`` is 104 (112 in release 1.3), ``F`` 102 (89) and ``C0`` 408 (668),
   and ``K`` stays 3. Budgets derives them and gives the full-width
   cases. Every full-width case now keeps the goal of 1.35 pixels a cycle
   at both grades, including wide_alternating_174, which
   release 1.3's budget did not. The price is the fallback blocks, roughly
   twice as many in large-vector fields, and shared pans that keep their
   vector only up to ``|vy|`` 9 at the default instants and 6 at ``|T1 -
   T0|`` = 174 (11 in release 1.3). The model writes three new full-width
   cases. wide_alternating_174 and wide_random_174 run in ``make
   eco_bench_wide`` and ``make signoff``, and wide_alternating_128 is
   written by the model but run in neither. The budget also changes the
   vote results of the committed cases ``large`` and ``noise``, so release
   1.4's runs read them from ``tests/cases/release_1_4``, which ``make
   eco_cases`` writes with the patched model.

New registers and cells
~~~~~~~~~~~~~~~~~~~~~~~

The change needs 70 new registers: the 64 timing copies and
``read_filled`` on the panel clock, and the two flops of
``u_ring_pin_sync`` and the top bit of each of the three holds on the core
clock. As in release 1.3, each joins the scan chain of a register near
it in the hierarchy with the same clock, right after it, and takes that
register's scan enable, so the 65 panel registers join the panel's chain.
Its clock leaf is chosen by place: once the stage has placed it beside
the cells it connects to, it takes the leaf net of its clock whose buffer
lies nearest, at most six added registers to a leaf, and if it still lies
further from that buffer than the leaf's own farthest sink (at least
10 um), it is drawn towards the buffer to that distance. The ring pin
synchronizer's first flop sits 7.9 um from its leaf buffer, six copies of
``H_TOTAL`` on the standard grade and one of ``V_ACTIVE`` on the fast grade
are drawn in, and the largest panel leaf carries 24 sinks. Release 1.3's layout keeps its leaves
as they were (``--leaf-by-place`` is given to eco2's comparison only).

The new budget makes two registers redundant: with ``FLOOR`` equal to
``ZERO_COST``, the third choice's charge is 102 whatever
``u_vote.left_zero`` holds, and ``own_zero`` only feeds ``left_zero``.
Synthesis drops both. The stage removes them from the routed layout with
the five gates of their cones and closes their scan links (each chain's
count and parity change with it), so that the routed netlist equals the
patched one.

``eco/eco2/registers.txt`` lists the 179 registers whose next state
changes, grouped by unit (panel output, panel FIFO, read port, pass
control and the vote's charges and credit), the new ones among them.

The netlist comparison of ``eco/cones.py`` works as for release 1.3, now
against release 1.3's routed netlist. On the standard grade it gives 179
changed register inputs, 70 new registers, 521 new gates and 385 cells
removed (383 of the old cones and the two redundant registers), and no
register is renamed (``build/eco2/backend/reports/cones.txt``); on the
fast grade 526 gates and 387 cells. These figures, and the stage's below,
come from trials of ``make eco`` at commit 7de93e5.

ECO targets
~~~~~~~~~~~

The stage works as for release 1.3, and every start cell now stays locked
through the routed repair as well. The targets, per grade, for the
sign-off configurations (``[[goal]]``):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - at most 3,000
     - 591 cells from the netlist comparison (521 gates and 70 registers)
       and the repair's buffers and delay cells, 681 in all in the first
       standard trial. Sign-off counted no fill in release 1.3 (its 146
       added in run 39 are the stage's 137 and the nine renamed registers).
       Sign-off counted 840 in run 41 and 848 on the trial of 7de93e5
   * - ``cells_moved``
     - 0
     - every start cell is locked, through the routed repair too
   * - ``cells_removed``
     - at most 5,000
     - the dead cells of the old cones and the two redundant registers,
       385 on the standard grade and 387 on the fast one (trials of
       7de93e5), and no renamed register
   * - ``nets_rerouted``
     - at most 2,000
     - about 1,100 nets touched (1,090 in the standard trial): about 590
       new nets, and start nets that gain or lose a pin with the neighbours
       that the router moves to fit them. Sign-off counted 385 where the
       stage touched 313 in run 39, which would put 1,090 at about 1,340,
       above release 1.3's goal of 1,000. The ratio came out higher: run 41
       counted 1,959 where the stage touched 1,271, and the partial
       sign-off of the trial of 7de93e5 1,957 for 1,301, 43 under the goal

The new paths are the panel output's copies and start level at 6.7 ns, the
read port's drain at the fabric clock, and the pin synchronizer, the holds
and the vote's charges and credit at the core clock. The flow's timer after
the stage of 7de93e5 on the standard grade gives setup +14.9 ps at SS and
hold +10.2 ps at FF after its routed repair; sign-off's on that trial
layout gave +22.2 ps and +4.7 ps.

Planned size
------------

The requirements plan about 85,000 placed cells at four lanes and about
55,000 at two, which leaves 15,000 cells for each lane and 25,000 for the
rest of the block. The block is built at two lanes and misses that size.
Its layouts have about 2.8 times as many cells on both grades. As in the
cell check, macros, tap cells and fill are not counted. The sign-off
command's size check allows 1.5 times the plan in the synthesized netlist
(82,500 cells), so it fails on every configuration, and the miss is listed
as an open item.

.. list-table:: Planned size
   :header-rows: 1
   :widths: 10 18 44 28

   * - Lanes
     - Requirements
     - Measured
     - Source
   * - 2
     - about 55,000
     - 152,927 standard cells (125,812 synthesized) on the standard
       grade, 156,422 (125,515 synthesized) on the fast grade
     - routed layouts of run 30 and of run 33's attempt 6
   * - 4
     - about 85,000
     - 146,786 synthesized, about 194,000 placed (estimate, with the flow
       adding 32% as in run 25)
     - unit synthesis at ``LANES`` = 4, not laid out

The analysis below is of the frozen RTL (commit 0452ce2), whose layout in
run 25 had 161,537 standard cells (122,240 synthesized). The change after
freeze for finding S3 (the fetch budget, without the winner's SAD and the
stored score) synthesizes to 124,724 cells, 2,438 more than the frozen RTL,
and run 26 placed and routed it in 153,474 standard cells, 8,063 fewer than
run 25 because the hold repair added about half as many delay cells (runs/,
run 26).

The lanes are half the plan's size (7,962 synthesized cells each on
average). The rest of the block has more than four times its share, with
106,315 synthesized cells outside the lanes against the 25,000 that the plan
left for them and for the flow together.

By unit
~~~~~~~

The figures come from the unit synthesis of the frozen RTL at ``LANES`` = 2
(tools page, section Unit synthesis), counted by ``scripts/unit_cells``. In
mode ``across`` every module is kept but logic is optimised over its ports as
in flat synthesis, and the result has exactly the flow's 122,286 cells (with
the 46 macros) and 34,602 registers, with every register in the unit whose
name it carries. The 4,425 gates that the grouping leaves at the top, mostly
inverters behind unit outputs, are counted with the unit that drives them.
The pin registers of the macros are listed apart from the unit that holds
the macros. The last column is mode ``ports``, in which every module is built
alone.

.. list-table:: Synthesized cells by unit, ``LANES`` = 2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Registers
     - Cells, built alone
   * - matcher
     - 22,352
     - 4,842
     - 22,615
   * - split_filter
     - 9,232
     - 2,865
     - 10,767
   * - fetch_color (fetch)
     - 8,508
     - 2,018
     - 9,644
   * - lane 0
     - 8,028
     - 1,744
     - 7,973
   * - lane 1
     - 7,897
     - 1,744
     - 7,999
   * - frame_writer
     - 6,951
     - 4,931
     - 11,916
   * - fetch_vectors (fetch)
     - 5,699
     - 1,601
     - 6,172
   * - vote
     - 5,562
     - 1,339
     - 6,296
   * - color_window, frame A
     - 5,197
     - 844
     - 7,966
   * - color_window, frame B
     - 5,192
     - 844
     - 7,966
   * - lane_control
     - 4,715
     - 937
     - 4,975
   * - axi_write
     - 3,194
     - 297
     - 726
   * - luma_window
     - 3,126
     - 682
     - 2,541
   * - fetch_luma (fetch)
     - 1,890
     - 377
     - 2,347
   * - ring_node
     - 1,732
     - 408
     - 1,622
   * - axi_read
     - 954
     - 356
     - 1,044
   * - pass_control
     - 858
     - 356
     - 1,052
   * - panel_reader
     - 573
     - 96
     - 759
   * - panel_out
     - 427
     - 50
     - 522
   * - panel_fifo
     - 366
     - 53
     - 248
   * - fetch and vector_rows, outside their parts
     - 210
     - 0
     - 0
   * - pin registers, color_window A (8 macros)
     - 5,147
     - 2,072
     - 5,304
   * - pin registers, color_window B (8 macros)
     - 5,152
     - 2,072
     - 5,304
   * - pin registers, luma_window (16 macros)
     - 4,464
     - 2,224
     - 5,488
   * - pin registers, split_filter line buffer (4 macros)
     - 2,561
     - 1,036
     - 2,652
   * - pin registers, vector_rows (8 macros)
     - 1,028
     - 458
     - 1,544
   * - pin registers, panel_fifo (2 macros)
     - 690
     - 284
     - 710
   * - clock gates (166)
     - 338
     - 0
     - 166
   * - synchronizers (4 reset, 30 two-flop)
     - 157
     - 72
     - 152
   * - top, driven from its inputs
     - 40
     - 0
     - 17
   * - **all**
     - **122,240**
     - **34,602**
     - **136,487**

Built alone, the units add up to 14,247 more cells and 793 more registers.
Without the borders, synthesis drops 340 read-data pin registers that no
unit reads and 453 unit registers whose outputs the neighbouring unit
ignores, and it carries constants and shared terms from one unit into the
next. The color windows (5,543 cells) and the frame writer with the AXI
write side (2,497) gain most. In mode ``across`` synthesis also moves some
logic over the borders (the clock gates take their enable gates, and part of
the frame writer's output logic is grouped into ``axi_write``), so a unit's
figure is where synthesis put its cells and not a measure of its text alone.

The large items are large for these reasons:

* Every macro has registers at all of its pins (Budgets). A 256 x 128
  memory has 1 + 1 + 8 + 128 input bits and 128 + 1 on the read side (the
  data and its load flag), 267 registers in all, and the 256 x 64, 256 x 34
  and 128 x 64 memories have 139, 79 and 145. The 20, 16, 8 and 2 macros
  thus have 8,486 pin registers, and 8,146 remain once synthesis drops the
  read-data bits that no unit reads. The flops have only a QN output, so
  most registers get an inverter, and every read-data register has a hold
  gate, about 2.3 cells a register (19,042 cells).
* The matcher scores one whole candidate a cycle. It aligns 16 bank words to
  the 8 x 8 candidate, takes 64 absolute differences and adds them in a
  pipelined tree. It holds both directions' reference blocks (2 x 64 x 8 =
  1,024 registers), the rotated reference rows, the aligned search and
  reference blocks and the 64 differences (4 x 512) and the tree's partial
  sums.
* The split filter keeps 18 slots of 2 x 30 bits for the quads in flight
  (1,080 registers, twice that at four lanes) and the right column of the
  previous column pair (2 x 8 x 30 = 480), besides its line buffer's pin
  registers.
* The frame writer gathers 9 rows of 8 pixels for each phase, 2 x 9 x 8 x
  30 = 4,320 of its 4,931 registers.
* Each color window buffers two 256-bit write beats (512 registers) and
  picks every quad's 3 x 3 source region out of six 128-bit bank words.

Added by the flow
~~~~~~~~~~~~~~~~~

The cells of the routed layout of run 25 (its final DEF) are told apart by
the stage that first has them and by the names the tools give them.

.. list-table:: Cells added by the flow, run 25
   :header-rows: 1
   :widths: 46 36 18

   * - Kind
     - Stage
     - Cells
   * - Synthesized standard cells
     - synthesis
     - 122,240
   * - Synthesized cells that repair removed or rebuilt
     - placement, repair after the clock tree
     - -1,890
   * - Logic rebuilt by setup repair
     - placement, repair after the clock tree
     - 1,253
   * - Setup and slew repair buffers
     - placement, repair after the clock tree, global routing
     - 14,061
   * - Port buffers
     - placement
     - 788
   * - Tie cells
     - placement
     - 339
   * - Scan input buffers and the lockup latch
     - scan stitching
     - 17
   * - Clock tree buffers
     - clock tree
     - 1,711
   * - Clock gate copies and their enable buffers
     - clock tree
     - 678
   * - Hold delay cells
     - repair after the clock tree (14,365), global routing (7,290),
       routed repair (685)
     - 22,340
   * - **Standard cells**
     -
     - **161,537**
   * - Tap and row-end cells, not counted
     - floorplan
     - 8,454
   * - Fill, not counted (there are no decap cells)
     - finish
     - 928,469

Hold delay cells are the largest flow item. The hold-cell book of the cell
check holds 21,372 of them. The other 968 were added after the clock tree
by the slew repair that follows the hold passes, which resized 686 cells and
then repaired the hold that the resizing had broken.

Against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~

At two lanes run 25's layout has 106,537 standard cells more than the
plan's 55,000, and release 1.2's layouts have 97,927 more on the standard
grade and 101,422 more on the fast grade. The lanes save about 14,000 of
the 30,000 planned for them. The rest lies in these items.

.. list-table:: Cells above the planned size, run 25 and the unit synthesis
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cells
   * - Hold delay cells
     - 22,340
   * - Matcher
     - 22,352
   * - Pin registers of the 46 macros
     - 19,042
   * - Setup and slew repair, net of the synthesized cells it replaced
     - 13,424
   * - Color and luma windows, outside their pin registers
     - 13,515
   * - Split filter, outside its pin registers
     - 9,232
   * - Clock tree, clock gate copies, ports, ties and scan
     - 3,533

The frozen RTL still stores the winner's SAD in the vector rows, which no
step reads. Those columns and the logic that only feeds them are 599 cells
of the 122,240, traced back from the unread macro pins in the flow's
synthesized netlist.

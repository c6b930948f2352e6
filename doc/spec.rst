..
   ============================================================================
   spec.rst
   Specification of the tau attention unit
   ============================================================================

=====================================
tau target attention unit
=====================================

.. sectnum::

Design
======

``tau`` is the target attention unit of an ads-ranking inference accelerator. For each user it
scores every history item against each candidate with a small MLP, pools the history by those
scores per time segment, scales each segment and returns one vector of 16 INT16 values per
candidate. It is one flat hard macro in ASAP7. The core clock ``clk`` runs at 680 ps at the slow
corner (SS, 0.63 V, 100 C) and the register port clock ``clk_csr`` at 2.5 ns, asynchronous to the
core.

The parameter ``LANES`` sets the number of candidate lanes. It is 3, the default of the top
module, chosen after the first synthesis as the value whose placed cell count comes nearest to
78,000 (section Lane count), and 4 in the derivative ``tau_l4`` (section Four-lane derivative).
The design accepts 2 to 5. Every lane, macro and interface is built at
full size from the first synthesis.

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Core clock, ``clk``
     - 680 ps (1.47 GHz) at SS in grade ``tau``, 625 ps (1.6 GHz) in grade ``tau_1600``
   * - Register clock, ``clk_csr``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
   * - Candidate lanes
     - ``LANES`` = 3 (2 to 5 accepted), 4 in the derivative ``tau_l4``
   * - Sustained rate
     - one pair every 32/``LANES`` cycles, within 5%
   * - History length, candidates, segments
     - 1 to 1,024 items, 1 to 256 candidates, 1 to 4 segments
   * - Macros
     - ten fakeram_256x128, two fakeram7_64x256
   * - Placed cells
     - 76,893 after hold repair and Vt recovery, of them 507 spare cells, without taps and fill
       (release 2.0, run 70)
   * - Die
     - 271.782 x 181.17 um
   * - Core
     - 265.302 x 176.85 um, from (3.24, 2.16) um

The ports, the descriptor, the register map and the outcome of colliding requests are given in the
interface document (tau interface). This document gives the function, the schedule, the
memories and the physical plan.

Speed grades
------------

The block is built in two speed grades from the same RTL, outline, pins, pin order and macros.
Each is a drop-in for the other in the chip, and each has its own sign-off configuration, build
folder and views. The differences between them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``tau``
     - ``tau_1600``
   * - clk period at SS
     - 680 ps (1.47 GHz)
     - 625 ps (1.6 GHz)
   * - Bound of the crossings and reset inputs (set_max_delay)
     - 680 ps
     - 625 ps
   * - Power of each active macro, 256x128 and 64x256
     - 4.0 and 3.0 mW
     - 4.36 and 3.27 mW
   * - Build folder, flow variant
     - build/, base
     - build/tau_1600/, 1600
   * - Timing views and stand-alone SDC
     - tau_slow.lib, tau_func.sdc and their kin
     - tau_1600_slow.lib, tau_1600_func.sdc and their kin

The port budgets stay in absolute time in both grades (270, 300 and 340 ps, 1.0 ns on the register
port), as do the uncertainty, the derates, the shift mode, the clock insertion window and skew, the
port-register window and the Vt mix. The constraints take the core period from ``CLK_PERIOD_PS``
(680 ps where it is not set), and every period-based figure follows it. The grade's layout differs
in its synthesis at 625 ps, an SLVT clock gate on the result registers, whose enable res_tready
drives, and a clock schedule with the macros and the stream-input registers nearer the mean.

Four-lane derivative
--------------------

The derivative ``tau_l4`` is the same RTL with ``LANES`` = 4, at the 1.47 GHz grade's clocks, on
an outline of its own. It sustains one pair every 8 cycles. The lane count reaches the top
through the define ``TAU_LANES``, which the derivative's design description and its flow variant
set to 4. Without it the top's ``LANES`` is 3. The testbench sets no parameter and reads the lane
count from the ID register.

Clocks, modes, port prefixes, pin edges and pin order, port budgets, macros and their orientation
rules, the power of each active macro, the IR drop limit, the layers, the clock windows, the Vt
mix and the throughput bar are those of ``tau``. The differences are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``tau``
     - ``tau_l4``
   * - ``LANES``, sustained rate
     - 3, one pair every 10.7 cycles
     - 4, one pair every 8 cycles
   * - Die
     - 271.782 x 181.17 um
     - 287.604 x 191.97 um
   * - Core
     - 265.302 x 176.85 um
     - 281.124 x 187.65 um, from (3.24, 2.16) um
   * - Clock tree buffers
     - up to the tree builder's default spacing
     - up to 120 um apart
   * - Build folder, flow variant
     - build/, base
     - build/tau_l4/, l4
   * - Hand-off macro and views
     - tau (tau.lef, tau_slow.lib and their kin)
     - tau_l4 (tau_l4.lef, tau_l4_slow.lib and their kin)

The derivative's outline follows section Die size from its own first placement (run 33), which
held 15,823.5 um² of standard cells and 206.2 um² of taps. With the 17,157 um² of macros, 63%
asks for a core of 52,677 um², or 281.1 x 187.4 um at 1.5 to 1, rounded up to 5,206 sites by
695 rows. The first placement on the fixed outline measured 62.9% (run 34).

The floorplan is the block's. The macro row stands flush with the north core edge from the west
edge and ends 43.9 um short of the east edge, and the band below it is 99.4 um high. The shared
units keep to the centre. No placement region or guide is used: a region for lanes 0 and 1 west
of the weight macro and one for lanes 2 and 3 east of it pushed the shared units to the edges,
doubled the wire length and failed the broadcasts by 74 to 310 ps at placement (run 34). Without
one, 34% to 59% of each lane lies on its planned side of the weight macro. The pins keep their
order, edges and layers at positions that the pin script takes from the larger die.

The clock tree reaches 23,369 registers and clock gates and 12 macros. With the block's tree
settings it reached them 341.7 to 388.1 ps after the pin at SS (run 35), because the lanes'
larger gated branches took one more level of repeaters. With the tree's buffers allowed 120 um
apart, the insertion is 319.1 to 358.6 ps at SS (macros 319.1 to 337.5 ps), the spread of all
sinks 39.5 ps at SS and 32.4 ps at FF, and the port registers stand -21.4 to +9.8 ps from the
registers' mean (run 37). The block's clock schedules of the macros and stream-input registers
carry over unchanged. Chains 0 to 14 hold 1,557 or 1,558 flops each and chain 15 the 91 clk_csr
flops, so a shift takes 1,590 cycles. The derivative's sign-off figures beside those of ``tau`` are
tabled in the run record "Runs 40 to 44: release 1.3", section Derivative against tau.

Function
========

Data formats
------------

Items and candidates are vectors of 16 INT8 elements, element e at bits [8e+7:8e] of a 128-bit
beat. Weights and segment scales are INT8, biases INT32. A result is 16 INT16 values, element e at
bits [16e+15:16e] of a 256-bit beat. Every value is two's complement.

Requantization
--------------

Every requantization is requant(x, s, W), an arithmetic right shift of the signed value x by the
programmed amount s, rounded half to even and saturated to W bits:

* For s = 0 the value is x itself.
* For s > 0, with q = floor(x / 2^s), r = x - q * 2^s and h = 2^(s-1), the value is q + 1 when
  r > h, or when r = h and q is odd, and q otherwise.
* The value is then limited to the range -2^(W-1) to 2^(W-1) - 1.

The rule holds for every s in the field's range, also for s at or beyond the width of x. When x
fits in w bits and s >= w, the result is 0, because the magnitude of x is at most 2^(s-1) and the
single tie at x = -2^(s-1) rounds to the even value 0.

The requantizations of the design are listed below with the exact width of their input.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Name
     - Input
     - Input bits
     - Shift field
     - Result
   * - difference d
     - c - v
     - 9
     - shift_diff, 0 to 15
     - INT8
   * - product p
     - c * v, -16,256 to 16,384
     - 16
     - shift_prod, 0 to 15
     - INT8
   * - hidden h
     - max(s1, 0), after the INT32 wrap
     - 32
     - shift_hidden, 0 to 31
     - INT8 (0 to 127)
   * - attention a
     - s2, after the INT32 wrap
     - 32
     - shift_attn, 0 to 31
     - INT16
   * - output
     - total, -2^39 to 2^39 - 2^24
     - 48 (40 used)
     - shift_out, 0 to 63
     - INT16

One pair
--------

A pair is one candidate c and one history item v. With the parameters of the user's model, the
attention weight a of the pair is computed as follows:

#. d[e] = requant(c[e] - v[e], shift_diff, 8) and p[e] = requant(c[e] * v[e], shift_prod, 8), for
   e = 0 to 15.
#. The 64 operands are x[0..15] = c, x[16..31] = v, x[32..47] = d and x[48..63] = p.
#. s1[j] = b1[j] + sum over i of W1[j][i] * x[i], for j = 0 to 7, taken modulo 2^32 as an INT32.
#. h[j] = requant(max(s1[j], 0), shift_hidden, 8). The ReLU acts on the wrapped INT32 value.
#. s2 = b2 + sum over j of W2[j] * h[j], modulo 2^32.
#. a = requant(s2, shift_attn, 16). Layer 2 has no ReLU, so a may be negative.

The 64 products of a layer 1 sum lie between -64 * 16,256 and 64 * 16,384 = 2^20, so their sum is
exact in 22 bits and only the bias can take s1 past the INT32 range. The same holds for layer 2,
whose eight products sum to between -130,048 and 129,032. The wrap is part of the function, and
the design must not saturate there.

Pooling and segment scaling
---------------------------

For each candidate, the items of a segment are pooled by their attention weights, and each
segment is then scaled by its own INT8 weight:

* acc[e] = acc[e] + a * v[e] for every item of the segment, exact in 40 bits.
* At the segment's last item, total[e] = total[e] + scale[k] * acc[e], exact in 48 bits, where k
  is the segment number of that item. acc[e] starts again from 0 at the next item.
* At the user's last item, which always ends a segment, out[e] = requant(total[e], shift_out, 16),
  and total[e] starts again from 0 for the next tile.

A product a * v[e] lies between 32,767 * (-128) = -4,194,176 and (-32,768) * (-128) = 2^22. A
segment has at most 1,024 items, so the magnitude of acc is at most 2^32, which needs 34 bits. The
upper bound is reached exactly when every item is -128 and every weight is -32,768. The segments of
one user partition its items, so the magnitudes of acc over its segments also sum to at most 2^32,
and with a scale of magnitude at most 128, total lies between -2^39 and 128 * 4,194,176 * 1,024 =
2^39 - 2^24. That fits 40 bits, and the 48-bit total keeps eight bits of margin. Neither sum can
overflow, so neither has a saturation.

Segment rule
------------

With S segments (1 to 4) and the first items st1, st2 and st3 of segments 1, 2 and 3, item i
belongs to segment

   k(i) = [S >= 2 and st1 <= i] + [S >= 3 and st2 <= i] + [S >= 4 and st3 <= i]

where [ ] is 1 when true. Item i ends a segment when i = N - 1 or k(i + 1) differs from k(i). The
segment number counts the used starts at or below the item, so k never decreases with i, and the
scale of segment k multiplies the items that carry k. The special cases follow from the rule:

* A segment without items adds nothing to total. Its scale is never used.
* Equal starts leave the segments between them empty. With S = 3 and st1 = st2 = 10, items 0 to
  9 are segment 0 and items from 10 are segment 2.
* Decreasing starts are counted, not ordered. With S = 3, st1 = 5 and st2 = 2, items 0 and 1 are
  segment 0, items 2 to 4 segment 1 and items from 5 segment 2.
* A start of 0 empties segment 0, and a start at or beyond N leaves its segment and every later
  one empty.
* Starts beyond S - 1 are ignored, whatever their value.

Results
-------

A user returns one result per candidate, in candidate order, with res_tlast on its last
candidate. Results of different users leave in descriptor order. Each result uses only the
parameters of the model named in the user's descriptor. The result does not depend on ``LANES``.

Operation
=========

Users, tiles and frames
-----------------------

Work runs in frames of 32 core cycles, counted by a free-running frame cycle (0 to 31). At frame
cycle 0 a new item token is presented to all lanes, and every lane pairs its own candidate with
that item, so the lanes run in lockstep and share the item and the weights. A tile is one group of
``LANES`` candidates (lane l holds candidate tile * ``LANES`` + l). A tile runs one frame per
history item, and a user runs ceil(C / ``LANES``) tiles, one after another. In a partial tile the
unused lanes write no result, and their time counts as busy. A frame without an item is a bubble
(item valid low).

The next tile of a user follows in the next frame when the result queue has room (section Result
queue). A user's first tile follows when its buffers are loaded, its model is ready and the queue
has room. Users start strictly in descriptor order, so a user that waits blocks the users behind
it.

Scheduler
---------

The scheduler decides once a frame, at frame cycle 20, what the next frame carries: the next item
of the open tile, the first item of a new tile or of the next user, or a bubble. The item decided in
frame f - 1 is presented in frame f. The slots of one frame are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Frame cycle
     - Action
   * - 19
     - Result queue check for a new tile, registered for the decision
   * - 20
     - Decision, which loads the decision registers at the end of the cycle
   * - 26 + l
     - Candidate read for lane l, at the first item of a tile only
   * - 30
     - History read of the decided item
   * - 31
     - Bank mux register and token registers load at the end of the cycle

Accepted descriptors wait in the descriptor port's input and skid registers and in a queue of
four, so up to six wait ahead of the loader. The loader takes the next descriptor only when its
target buffer is free and both streams of the previous user are complete, and it then fills the
history and candidate buffers at the same time.

Control carried by each item
----------------------------

An item stays in a lane for four frames, so the next tile and the next user start while the last
items of the previous one are still in flight. Each item therefore carries its own control through
the stages, and no stage reads the state of the current tile or user. The control is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - valid
     - The frame holds an item, not a bubble
   * - lane mask
     - One bit per lane, set for the lanes that hold a candidate in the item's tile
   * - model
     - Model of the item's user, which selects the register set and the layer 1 words
   * - segment number
     - k(i) by the segment rule, computed once by the scheduler
   * - segment end
     - The item is the last of its segment
   * - tile end
     - The item is the user's last (i = N - 1), so the lane writes a result
   * - last candidate
     - Set in the lane that holds the user's last candidate, which becomes res_tlast

The scaler selects scale[k] by the segment number that the item carries. A lane must not derive
the number by counting segment ends, because an empty segment would then shift every later scale
by one, and a number held centrally would already belong to the next user when the scaler reads
it. Each stage group is clock gated by its own staged valid bit and lane mask, and a user ends at
its last result write.

Lane resources
--------------

Each lane holds the arithmetic resources listed below. The elementwise products and the pooling
products are needed once a frame, so four multipliers of each kind serve the 16 elements over four
cycles. Layer 2 and the segment scaling each use one multiplier serially.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 36

   * - Resource
     - Count
     - Size
     - Step
   * - Subtract and requantize
     - 4
     - 9-bit difference
     - Differences, four elements a cycle
   * - Elementwise multiplier
     - 4
     - 8 x 8 bits
     - Products, four elements a cycle
   * - Layer 1 multiplier
     - 16
     - 8 x 8 bits
     - One chunk of 16 operands a cycle
   * - Layer 1 accumulator
     - 1
     - 32 bits
     - Neuron j over four chunks
   * - Layer 2 multiplier
     - 1
     - 8 x 8 bits
     - Eight products, serial
   * - Pooling multiplier
     - 4
     - 16 x 8 bits
     - Four elements a cycle
   * - Pooling accumulator
     - 16
     - 40 bits
     - acc[e]
   * - Scale multiplier
     - 1
     - 8 x 40 bits
     - 16 products, serial
   * - Segment total
     - 16
     - 48 bits
     - total[e]
   * - Result register
     - 1
     - 256 bits
     - Finished result word

The multiplier trees are split so that the partial products, the carry-save reduction and the
carry-propagate addition each end at a register.

Four-frame lane pipeline
------------------------

An item whose token is presented at the start of frame f passes through the lane as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Frame
     - Step
     - Resources
   * - f
     - Operands: item and candidate captured at the frame start, d and p of the 16 elements.
       Each group of x is rewritten just before layer 1 first reads it, the last groups early in
       frame f + 1.
     - Subtract units and elementwise multipliers
   * - f + 1
     - Layer 1: chunk t at frame cycle t, neuron j from chunks 4j to 4j + 3, bias, ReLU and
       requant to h[j]
     - Layer 1 multipliers, every cycle, and chunk t of the weight memory at cycle t
   * - f + 1, f + 2
     - Layer 2: W2[j] * h[j] as each h[j] is ready, bias and requant to a
     - Layer 2 multiplier
   * - f + 2
     - Pooling: acc[e] = acc[e] + a * v[e], or a * v[e] after a segment end
     - Pooling multipliers and accumulators
   * - f + 2, f + 3
     - At a segment end, total[e] = total[e] + scale[k] * acc[e], serial over e, from the cycle
       after the last pooling add. At the tile end, out[e] = requant(total[e], shift_out, 16).
     - Scale multiplier, totals, output requant
   * - f + 3
     - Result word valid, held until the result writer takes it
     - Result register

A step's pipeline may run into the next frame, as the table shows, and the lane may move work
within these frames as long as the rules below hold.

* Every resource serves one item a frame.
* Layer 1 multiplies chunk t at frame cycle t of frame f + 1.
* The scaler starts the cycle after the segment's last pooling add and reads each acc[e] before
  that accumulator's next add, which comes a full frame later.
* total[e] of a finished tile is captured for its result before the next tile's first segment end
  adds to it. A segment of one item can end one frame after the tile end.
* The result is valid no later than the end of frame f + 4. The result writer takes the words of
  all lanes within 8 cycles of result valid, in lane order. The schedule above has the word valid
  in frame f + 3.

Each lane keeps its own copy of the item for as long as its stages need it: in the operand stage,
in the layer 1 operands, and in the pooling stage one frame later. These copies are the retiming
resources of the lockstep schedule, as described in the lecture notes on retiming resources
(slides 4 to 7). The candidate is held for the whole tile.

Result queue
------------

The result queue is a 64-word macro. Lane words are written in lane order, and res_tlast is kept
in a 64-entry flag array beside the macro. Writes take priority over reads, and reads in free
cycles feed the output register stage.

A tile starts only when the queue can take every word of it and of the tiles already in flight:
64 minus the words reserved by started tiles and not yet read out of the macro must be at least
the tile's number of active lanes. A tile reserves its words when it starts and each word is
released when it is read out of the macro. Without the reservation, a stalled sink and tiles of
one item each would bring up to five tiles of results to a full queue, and the lanes cannot stall
because they run in lockstep. The scheduler issues bubbles while the queue lacks room.

The check is registered at frame cycle 19, a cycle ahead of the decision. Reserved and released
words are kept as two running totals, and their registered difference reaches the check two
cycles after each change. Between the check and the decision the count can only fall, so the
early check is the stricter one. A reservation lands long before the next decision and the tile's
first result word, and a late release can only postpone a tile start.

Throughput
----------

Each lane completes one pair every 32 cycles, so the unit sustains one pair every 32/``LANES``
cycles. It must reach that within 5% on the workload of users with 8 to 64 candidates and
histories of 50 to 500 items, partial tiles included.

The testbench's workload run prints ``FIGURE throughput_pct N``, where N is 100 times the ideal
cycles over the measured cycles. The ideal cycles are the sum over users of
ceil(C / ``LANES``) * N * 32. The measured cycles run from the first descriptor accepted to the
last result beat accepted, with the sources always valid and the result sink always ready. The
idle lanes of a partial tile count as busy in both. The limit is 95. The first user's load and the
pipeline fill at the end are the only planned losses, because every later user is loaded into the
free buffer while the current one computes. The workload run at ``LANES`` = 3 measures 99.91.

The latencies that set these losses are listed below. They hold with no other user in flight, the
user's model ready and the sink ready, and count clk edges from the edge that accepts the beat or
loads the token. A is the number of active lanes in the tile, min(C, ``LANES``) for a user's
first tile. The first token waits for the next decision, which spreads its latency over a frame.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - Core cycles
   * - Later of a user's descriptor and last stream beat accepted, to its first token
     - 18 to 52, and at most 49 when either stream carries three or more beats
   * - Token of a tile's last item loaded, to res_tvalid of the tile's first result
     - 105 + A
   * - Later of a user's descriptor and last stream beat accepted, to its first res_tvalid
     - 32 (N - 1) + 123 + A to 32 (N - 1) + 157 + A, and at most 32 (N - 1) + 154 + A when either
       stream carries three or more beats

Memories
========

Macros
------

All twelve macros are ASAP7 fakeram views behind the wrapper modules ``tau_sram_256x128`` and
``tau_sram_64x256``, each with its macro instance ``u_macro``. The weight memory is placed inside
the control unit, and the others at the top level. The macros are listed below with their instance
paths in ``tau``.

.. list-table::
   :header-rows: 1
   :widths: 36 18 14 32

   * - Instance
     - Macro
     - Size (um)
     - Role
   * - u_hist_mem[0..7].u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - History, two buffers of four macros (1,024 items each)
   * - u_cand_mem[0..1].u_macro
     - fakeram_256x128
     - 16.72 x 84.0
     - Candidates, one macro per buffer (256 candidates)
   * - u_control.u_weight_store.u_weight_mem.u_macro
     - fakeram7_64x256
     - 33.25 x 46.8
     - Two models of 32 words each
   * - u_result_mem.u_macro
     - fakeram7_64x256
     - 33.25 x 46.8
     - Result queue, 64 words

Each macro is single-port and returns read data one cycle after the edge that sampled the address
with the enable high and the write low. The macros have no write mask. A macro is idled by its chip
enable, never by a gated clock. The fakeram views OR new data into old on a write, and
fakeram7_64x256 ships no behavioural model, so the project keeps its own models of both macros
with plain write behaviour.

History and candidate buffers
-----------------------------

History and candidates work as ping-pong pairs. Item i of buffer b lies in macro 4b + i[9:8] at
address i[7:0], and candidate c of buffer b in u_cand_mem[b] at address c. The next user's history
and candidates are written into the free buffer while the current user is read from the other, so
every history is read from its macro once a frame and every candidate once a tile. A buffer pair
is freed at the edge that loads its user's last token into the token registers, which follows the
last read of both macros. The loader writes only a free buffer and the scheduler reads only a
loaded one, so a read and a write never meet on one macro. A user starts only when both of its
buffers are fully loaded.

Weight memory
-------------

Model m occupies words 32m to 32m + 31 of the weight memory. Layer 1 is stored in chunks of 16
weights in the order of the layer 1 cycles: chunk t (t = 0 to 31) holds W1[t/4][16(t mod 4) + k]
for k = 0 to 15, weight k at bits [8k+7:8k] of the chunk. The words of one model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Word
     - Bits
     - Content
   * - 0 to 15
     - [127:0], [255:128]
     - Chunk 2w and chunk 2w + 1 of layer 1
   * - 16
     - [32j+31:32j]
     - b1[j], j = 0 to 7
   * - 17
     - [8j+7:8j]
     - W2[j], j = 0 to 7
   * - 17
     - [95:64]
     - b2
   * - 17
     - [96+8k+7:96+8k]
     - scale[k], k = 0 to 3
   * - 17
     - [131:128]
     - shift_diff
   * - 17
     - [139:136]
     - shift_prod
   * - 17
     - [148:144]
     - shift_hidden
   * - 17
     - [156:152]
     - shift_attn
   * - 17
     - [165:160]
     - shift_out
   * - 18 to 31
     - all
     - Unused

Every bit of word 17 outside these fields is reserved and ignored, as are words 18 to 31. The
compute reads one word every second cycle, 16 layer 1 words a frame for the model of the item in
layer 1. The register port's commits and model loads use the macro in the other cycles, and in
every cycle of a frame whose layer 1 stage holds a bubble.

Model register sets
-------------------

Each model has its own register set for b1, W2, b2, the scales and the shifts, loaded from its
words 16 and 17 when the model is published by setting its ready bit. Every stage selects the set,
and the layer 1 read address, by the model that its item carries. A set is loaded only while no
user of its model is in flight (the load protocol is in the tau interface, section Model load), so
it is static while any item of its model is in flight.

The sets have no reset and keep their contents through both resets. Their clock gate is not
forced open in reset, and their load enable is low in every reset. A core reset leaves ready set,
so the first user after it computes with the set loaded before it. A set that was clocked or
loaded during the reset would hold whatever the load path carried, while ready still claimed the
model. A load that a reset cuts short leaves ready low, and the load runs again in full before
ready is set.

Weight memory read-back
-----------------------

The register port reads the weight memory through WEIGHT_MEM, at word addresses 0x0800 to 0x09FF
with the address fields of WEIGHT (tau interface, section WEIGHT_MEM). Software can then check a
loaded model word by word before it sets the ready bit, and after a csr reset, which keeps the
memory. The read-back came in release 1.4 as ECO 1, patched into the routed databases of release
1.3. From release 2.0 it is part of the RTL of every configuration, with the same function and ID
revision.

A read of WEIGHT_MEM is a register request like any other. The bridge's clk half decodes the window
from the held address as it captures the request, into a flop beside the captured address
(``request_wmem``), so the register block knows a read-back in the request's first cycle without
decoding the captured address again, and asks the weight store for word {model, word}. With the
decode after the captured address, the paths from that address into the response gate's enable,
the held read data and the weight macro's pins missed setup at SS by up to 15.7 ps at 1.6 GHz (run
52, the flow's timing).

The weight store reads the macro in the next cycle without a layer 1 read, as for a commit, so the
layer 1 reads keep every second cycle and their priority and the read-back waits at most one
cycle. The macro read is marked by a flop, and in the next cycle slice k of the macro's read data
is registered beside the macro and a second mark is set. The request ends in the cycle of the
second mark, when the registered slice goes into the held read data of the bridge's clk half, and
it crosses to clk_csr as every read does. The slice is registered because the macro's read data
arrives late in the cycle (at SS), and the selection and the way to the register port after it
missed setup by 10 ps at 1.47 GHz and by 140 ps at 1.6 GHz in one cycle.

Both marks clear in either reset. A core reset in the middle of a read-back therefore holds the
request, and the macro is read again after the reset, while a csr reset drops it. A write to
WEIGHT_MEM does nothing and is acknowledged. The read-back holds 35 flops: the 32 bits of the
registered slice, the two marks and the decoded window beside the captured address.

Timing
======

Clocks and modes
----------------

The clocks are listed below with their modes. The two clocks are asynchronous in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - func
     - shift
     - Uncertainty
   * - clk
     - 680 ps (625 ps in ``tau_1600``)
     - 10 ns
     - 20 ps setup, 8 ps hold
   * - clk_csr
     - 2.5 ns
     - 10 ns
     - 20 ps setup, 8 ps hold

Setup is met at SS. Hold is met at SS and at the fast corner (FF).

Stage budget
------------

Every stage is budgeted for RVT scan flops at SS, so that the Vt recovery can keep RVT flops on
every stage. The derivation is listed below. The 5% data derate applies to clock-to-output and
logic, and about 15 ps comes from the 5% clock derate, late on launch and early on capture, over
the clock path below the last shared buffer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 680
   * - Setup uncertainty
     - -20
   * - Clock derate on the unshared clock path
     - -15
   * - Setup of the capturing SDFH flop (RVT, SS)
     - -36
   * - Left for clock-to-output and logic, derated: 609 / 1.05
     - 580
   * - Clock-to-output of the launching SDFH flop (RVT, SS)
     - -97
   * - Logic
     - 483

A stage therefore holds about 480 ps of logic, which is about 16 gate levels of RVT cells at SS
(about 30 ps a level with average load and wire).

At 625 ps in ``tau_1600`` the same stages hold about 428 ps. The RTL is the same, so the 55 ps
come from LVT and SLVT cells on the longest paths and from sizing, within the Vt mix of the
specification (record "Runs 24 to 26: the 1.6 GHz grade, findings and first layouts").

Port budgets
------------

Every input is registered at the edge, and every output comes straight from a flop placed at its
pin, so each side of a port path is budgeted on its own, as the retiming lesson's section
"Budget both boundaries before choosing the move" advises. The budgets are listed below. They
apply in func and count from the mean clock arrival at the registers. A ready that flows against
its stream has the budget of the stream.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - hist_*, cand_*
     - 270 ps
     - 270 ps
     - clk
   * - desc_*
     - 300 ps
     - 300 ps
     - clk
   * - res_*
     - 340 ps
     - 340 ps
     - clk
   * - csr_*
     - 1.0 ns
     - 1.0 ns
     - clk_csr

No path runs combinationally from an input port to an output port.

Single-cycle paths
------------------

Two paths are single-cycle by design and are not pipelined away.

The history broadcast runs from the bank mux register at the centre to the item register of every
lane, 128 bits to ``LANES`` lanes, in one registered hop. It is timed as an ordinary single-cycle
path. A multicycle exception would need a proof, and an extra register rank would add 128 flops per
lane group that serve no function. The bank mux register stands at the centre, so the farthest lane
lies about 130 um away, and the path has the whole stage budget for that wire.

Each pooling accumulator adds a * v[e], or loads it after a segment end, in one cycle. The
accumulator is a loop, and a register added inside a loop changes the cycle count of the sum. The
product comes from a register, so the loop holds only a 40-bit adder and the restart select,
about 10 gate levels.

The Vt recovery swaps a cell only where every path through it keeps positive setup slack at SS, and
the two path groups are reported by name before and after the recovery.

SRAM-bounded paths
------------------

The macros' timing comes from their abstract fakeram views, which have one typical corner only.
They are derated by 10% both ways, so the read data leaves a macro about 240 ps after its clock
(218 ps in the view) and a path from a macro output has about 350 ps of logic. The read mux and the
register behind it sit in the macro's pin channel. Every figure of an SRAM-bounded path is an
estimate for that reason.

Floorplan
=========

Lane count
----------

``LANES`` was chosen after the first synthesis of the full-size RTL at the slow corner, at three and
four lanes. The first placement at four lanes held 1.095 times the synthesized cell count before
the clock tree and hold repair, and the same ratio gives the placed count at three lanes. The
figures are listed below. The cell counts include the 12 macros.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 22 36

   * - LANES
     - Synthesized cells
     - Registers
     - Cell area (um²)
     - Placed cells
   * - 4
     - 86,788
     - 20,655
     - 12,963.0
     - 95,064 before the tree, about 99,000 after it and hold repair
   * - 3
     - 67,535
     - 16,591
     - 10,071.6
     - about 74,000 before the tree, 77,000 to 80,000 after it and hold repair (estimate)

Three lanes come nearest to the planned 78,000 placed cells. The final layout of release 1.1 (run
22) holds 76,217 placed cells, 3,342 of them hold buffers (79,676 and 6,792 in release 1.0). The lane comes to about 18,000
cells against the 16,000 of the plan, which accounts for most of the difference between the plan
and four lanes.

Die size
--------

The die is a rectangle 1.5 wide to 1 high at 63% utilization of the first placement, fixed at RTL
freeze. The plan sized the core from an estimate of 11,000 um² of standard cells (259 x 173 um).
The first placement at ``LANES`` = 3 (run 5) held 12,213 um² of standard cells after the scan
swap and placement repair, and the core was derived from that area as listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells at the first placement (run 5)
     - 12,213 um²
   * - Tap cells
     - 186 um²
   * - Ten fakeram_256x128 at 1,404.5 um²
     - 14,044.8 um²
   * - Two fakeram7_64x256 at 1,556.1 um²
     - 3,112.2 um²
   * - Total
     - 29,556 um²
   * - Core at 63% utilization
     - 46,915 um²
   * - Width and height at 1.5 to 1
     - 265.3 x 176.8 um
   * - Core, 4,913 sites of 0.054 um by 655 rows of 0.27 um
     - 265.302 x 176.85 um, 3.24 um and 2.16 um inside the die
   * - Die
     - 271.782 x 181.17 um (49,238.7 um²)

The first placement on this core measured 63.3% (run 6), and the outline has not changed since.

Data enters on the west, is stored along the north, is computed in the middle and leaves on the
east.

Regions
-------

The north row holds ten macros in five facing pairs from the west core edge: C0 C1, H0 H1, H2 H3,
H4 H5 and H6 H7. In each pair the west macro is placed MY and the east one R0, so their pins face a
channel of at least 14 um, which is wide enough for tap cells, the local read muxes and the hold
buffers of the macro inputs (about 50 ps each at every corner). The row is 10 x 16.72 + 5 x 14 =
237.2 um long and 84 um high, leaving 21.7 um free at its east end and 88.6 um of core below it.
Macros are never rotated. The regions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North row
     - C0 C1, H0 H1, H2 H3, H4 H5, H6 H7, facing pairs with tapped channels
   * - West strip, below the row
     - Stream and descriptor input registers, buffer write pipelines, west pins
   * - Centre, below the row
     - Bank mux and history broadcast register, weight broadcast register
   * - South centre
     - Weight macro (R0), register port logic, synchronizers
   * - Band west and east of the centre
     - Lanes 0 and 1 west of the centre, lane 2 east of it
   * - East side, below the row
     - Result queue macro in MY, pins facing east across at least 14 um
   * - East strip
     - Output register stage, east pins

The macros block M1 to M4 only, so nets leave the channels on M5 to M7 over the macros.

Pins
----

Pins are placed by edge as listed below. Every signal pin stands on M4 on the west and east edges
and on M5 on the south and north edges. The pin positions and pitches of the layout are given in the
tau integration notes, section Pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports, in order
     - Pins
     - Span
   * - West
     - From the north: cand_tvalid, cand_tready, cand_tlast, cand_tdata[0] to [127], then
       hist_tvalid, hist_tready, hist_tlast, hist_tdata[0] to [127], then desc_valid, desc_ready,
       desc_data[0] to [63]
     - 328
     - Below the north row
   * - East
     - From the north: res_tvalid, res_tready, res_tlast, res_tdata[255] down to [0]
     - 259
     - Beside the output strip, below the row
   * - South
     - From the west: rst_n, clk, then clk_csr, rst_csr_n, csr_req, csr_we, csr_ack,
       csr_addr[0] to [15], csr_wdata[0] to [31], csr_rdata[0] to [31]
     - 87
     - From west of the weight macro to the east of it
   * - North
     - From the west: scan_en, scan_in[0] to [15], scan_out[0] to [15]
     - 33
     - East of the macro row

The west order is the gather engine's pin order, which the engine follows on its side.

Clocking
========

The clk tree branches from the centre of the register area below the macro row, 31 um south of the
die centre, and is fed from the clk pin on the south edge, west of the weight macro. The
macro clock pins hang on the register tree, not on a tree of their own, and are scheduled about
15 ps before the registers' mean at SS, since the macros hold their inputs 50 ps after the clock
and their write paths have setup to spare. The capture registers of the history and candidate
inputs are scheduled before the mean, since their hold at the minimum input delay of 0 is the
binding check there. From release 2.0 the flow aims them 8 ps before the mean in ``tau`` and
``tau_1600`` and 3 ps before it in ``tau_l4``, because the routed tree places them 11 to 16 ps
earlier than the placement's estimate (runs 65, 66 and 71). In ``tau`` a BUFx4 at the clock root
adds about 25 ps to every arrival, which keeps its tree of release 2.0 above the 300 ps floor. Both
schedules stay inside the windows below. The clock targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Value
   * - clk insertion delay, pin to every flop and macro, SS
     - 300 to 380 ps
   * - clk skew, SS
     - at most 60 ps
   * - Port-path registers, from the mean clk arrival, SS and FF
     - within 25 ps
   * - clk_csr skew
     - at most 60 ps, insertion reported
   * - Clock-pin slew at typical
     - at most 60 ps

The insertion window lets the top balance the block against the gather engine and the MLP
tower. The port-path registers (the west and east strips, the descriptor and result registers and
their readies) are balanced with the lanes as one group. The 25 ps bound lies inside sign-off's
bound of 5% of the period (34 ps), so the port budgets, which count from the mean arrival, hold at
every register. The clk_csr tree serves the register port logic at the south centre and is built
from its pin.

Resets
======

Each reset is synchronized to its own clock by a two-flop synchronizer and then acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. The synchronizer gives an
early reset after two flops and the logic reset one flop later. The ready, valid and acknowledge
flops of the ports are reset by either of them, so they enter reset one cycle ahead of the logic
behind them and leave it no earlier. No handshake completes on an edge where the logic behind it is
in reset. Every clock gate of a group with a reset is forced open while its domain is in reset, so
the reset reaches registers whose enable is low. The entry and exit latencies are given in the tau
interface, section Resets.

The reset domains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Domain
     - Reset
     - Contents
   * - Core
     - rst_n into clk
     - Streams, buffers' loaded state, descriptor queue, scheduler, lanes, result queue and
       output stage, busy counts
   * - Register bridge
     - rst_csr_n into clk_csr and into clk
     - Both halves of the bridge (request, acknowledge and live levels and their synchronizers,
       held and captured request, csr_rdata), staging register, ready bits, sticky errors
   * - No reset
     - none
     - Memory contents, model register sets, held read data of the clk half of the bridge

A core reset alone drops every user in flight, with its queued descriptors, loaded buffers, lane
state and queued results. It keeps the memory contents, the model register sets, the ready bits,
the staging register and the sticky errors. A register request that reaches the core side during a
core reset waits and runs once after it.

A csr reset alone drops the open register request and clears the staging register, the ready bits
and the sticky errors. The core keeps running, and users in flight finish with their register
sets. Users that have not started wait until software sets their model's ready bit again, which
reloads the set from the weight memory.

Register port crossing
----------------------

The register port crosses between the clocks on three levels, each through a two-flop
synchronizer. The clk_csr half raises the request level when it launches a request, and holds the
write bit, address and data in registers until the acknowledge. The clk half captures them once,
at the synchronized request edge. When the request is done, the clk half raises the acknowledge
level and holds the read data in a register, and the clk_csr half takes that data as it raises
csr_ack. The third level, live, rises two clk_csr cycles after the clk_csr half leaves its reset,
when its acknowledge synchronizer has settled to the real level.

Each half sees rst_csr_n through its own synchronizer, and the clk half can leave a short csr reset
up to two clk_csr cycles before the clk_csr half enters its own. A request launched in that window
would run in the clk half and be launched again after the reset. The clk half therefore accepts a
request only after it has seen the synchronized live level low and then high, and the reset of the
clk_csr half drops any request launched before that. The handshake relies on clk running faster
than clk_csr, which holds in the functional mode.

csr_ack has its own flop. It is cleared by the early csr reset and whenever csr_req is sampled
low, and from the edge at which the request finishes it follows the csr_req pin. It therefore
falls at the clk_csr edge that samples csr_req low. A requester drops csr_req when it sees a csr
reset, which the clk_csr half learns only two edges later, and may raise its next request at
once. An acknowledge that arrives in those two edges reaches csr_ack only while csr_req is still
held, so the requester never takes the acknowledge and read data of a dropped request for the
next one.

The held read data of the clk half has no reset. A csr reset can reach the clk half while an
acknowledge is already on its way, and the clk_csr half, still out of reset, then takes the data of
that request with it.

Scan and clock gating
=====================

Scan is full. Flops are swapped for SDFH scan flops after the floorplan and stitched by location
after the first global placement into 16 chains. Once the clock tree is built, each chain keeps its
flops and its ends and is run again leaf by leaf of the tree, from the latest arrival to the
earliest, so that a chain hop never goes from an early leaf to a late one and needs no hold
buffer for skew. Chains 0 to 14 hold the clk flops and chain 15
the clk_csr flops, so no chain mixes clocks. No chain ends on the first stage of a synchronizer,
because that flop would then drive a scan output port in functional mode. With the 16,591
registers of the first synthesis at ``LANES`` = 3, chains 0 to 14 hold about 1,100 flops each, and
shift runs at 100 MHz. The scan ports stand in the
RTL with scan_out tied low until stitching. The spare flops are on no chain (section Spare cells
and revision ties).

Clock gates are ICG cells behind the wrapper ``tau_clock_gate``, with their test enable on scan_en.
They gate every register group that has an enable, each lane, each lane stage group and the
buffers and queues. The gate of a group with a reset is forced open by its domain's logic reset.
The model register sets have no reset, so their gate is never forced open.

Power grid and IR drop
======================

The block grid runs from the M1 and M2 rails to M7, with vertical straps on M5 and M7 and
horizontal straps on M6. The macros bring their supplies on M4, which the M5 straps over them
connect. The chip grid's M8 and M9 straps are drawn over the block, and the supply pins of VDD and
VSS are on M9. Signals use M1 to M7.

The static drop is analysed at the typical corner with the power of the workload run on the final
netlist, plus 4 mW for each 256x128 macro and 3 mW for each 64x256, every macro counted active
(46 mW in all). Each supply net is fed at its M9 pins only, and the current of every cell and
macro flows down through the block grid to the rails. The drop must stay within 2% of the supply
on each rail (14 mV at 0.7 V). The limit is the block's share of the chip's budget, because the
drop of the chip grid above the M9 pins adds to it. The macro figures rest on the abstract macro
views, so the drop is an estimate.

Vt plan and leakage
===================

At sign-off at most 25% of the cells are SLVT and at least 35% are RVT. Timing is closed first with
any Vt. A recovery stage on the routed database then swaps cells towards RVT by slack, without
reopening any path and leaving the broadcast and the accumulators with positive slack. Leakage is
reported at TT, 0.7 V and 25 C from the same routed database before and after the recovery.

Spare cells and revision ties
=============================

From release 2.0 the layout carries spare cells, and the ID revision comes from tie cells of its
own, so that a later fix of a few gates can be made in the metal and via layers alone, without new
cells or a new placement.

Spare cell groups
-----------------

Spare cells stand in groups named ``spare_gNN``. A group holds what a fix of a few gates needs, in
one run of sites in one row, and every cell is RVT at the smallest drive. The cells of a group are
listed below. Each is named ``spare_gNN_`` followed by its role.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Roles
     - Master
   * - inv_0, inv_1
     - INVx1_ASAP7_75t_R
   * - nand2_0, nand2_1
     - NAND2x1_ASAP7_75t_R
   * - nor2_0, nor2_1
     - NOR2x1_ASAP7_75t_R
   * - aoi22
     - AOI22x1_ASAP7_75t_R
   * - oai22
     - OAI22x1_ASAP7_75t_R
   * - xor2
     - XOR2x1_ASAP7_75t_R
   * - mux2
     - AO22x1_ASAP7_75t_R
   * - sdfh_0, sdfh_1
     - SDFHx1_ASAP7_75t_R
   * - tielo
     - TIELOx1_ASAP7_75t_R

The kit has no two-input multiplexer cell, so the mux2 role is an AO22x1 that takes its inverted
select from one of the group's inverters. The tie-low cell drives the net ``spare_gNN_tie_lo``,
which holds every input of the other twelve cells, the flops' CLK, D, SI and SE included. Every
spare output is left open. The spare flops therefore take no clock, add no sink to the tree and
join no chain.

Groups stand on a grid of 27 um that starts half a pitch inside the lower left corner of the core.
Each grid point moves to the nearest spot, within one pitch, where a square of 12 um lies inside
the core and clear of every macro with a halo of 2 um. The spots are taken in the order of how far
they moved, so the grid stays where it is clear, and a spot nearer than half a pitch to one taken
before it is dropped. The group then takes the free run of sites nearest to its spot, within a
quarter pitch, in one of the twelve rows nearest to it, clear of taps and of other groups. The
14 um channels of the north row leave less than 12 um between the halos, so they take no group,
and the free east end of the row takes groups. A grid of 30 um, with a 16 um square, left the east
strip and the lane cells above the result macro of ``tau`` 36 to 38 um from a group (run 62). With
points that move only half a pitch, the east strip of ``tau_l4`` beside its result macro got no
group and stood 37 to 42 um from one (run 64).

Spares in the flow
------------------

The groups are created at global placement, right after the scan chains are stitched, so that no
chain meets them, and every spare is locked in place. The spare gates, the tie-low cells and their
tie nets are kept (dont_touch) at once, so no repair, Vt recovery or fill can remove, resize or
move them. The spare flops are only locked until the clock tree is built, because the tree builder
stops at a kept flop, and are kept from then on. The stitch, the chain checks and the layout check
pass over the prefix ``spare_`` and report the spare count. Spares count in the placed cells, the
utilization, the Vt mix and the leakage. The equivalence check of a routed netlist must accept them
as cells that reach no register, macro or port.

``make spare-report`` lists each group with its place and cells, and compares the count of spares
by master in the placed and the final layout, which must be equal. It bounds the distance from the
centre of every logic cell of each lane, shared unit and port strip to the nearest group centre at
30 um. Cells in the channels of the north row are reported and not bounded. ``make
spare-report-negative`` removes group g03, at the south edge beside the clock root and the
register port's synchronizers, from a copy of the final DEF, and the report on that copy must fail on the count.

The spares of each configuration are listed below (spare report of the record runs 70, 68 and
72).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tau``
     - ``tau_1600``
     - ``tau_l4``
   * - Groups, spare cells
     - 39, 507
     - 39, 507
     - 41, 533
   * - Largest distance to a group from a lane, shared unit or port strip (um)
     - 28.0 (lane 1)
     - 27.9 (lane 0)
     - 27.7 (result output)
   * - Run
     - 70
     - 68
     - 72

Revision ties
-------------

The eight bits of the ID revision (bits [15:8] of ID) come from the module ``tau_revision`` in the
register block, one tie cell a bit: a tie-high cell where the revision has a 1 and a tie-low cell
where it has a 0. The cells for revision 1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Bit b
     - Instance
     - Master
   * - 0
     - u_control.u_regs.u_revision.g_bit[0].g_high.u_tie
     - TIEHIx1_ASAP7_75t_R
   * - 1 to 7
     - u_control.u_regs.u_revision.g_bit[b].g_low.u_tie
     - TIELOx1_ASAP7_75t_R

Synthesis keeps the eight cells and their nets (dont_touch), and stops unless it finds all eight.
The layout keeps them from the floorplan on, ahead of the flow's repair of tie fanout, so that no
repair splits, removes or folds them into logic. Each bit therefore stays a net of its own from its
tie cell to the ID read data. The revision is 1 in release 2.0 as in release 1.4, because the
function is unchanged and software needs no change. A chip library tells the two releases apart
by their views (tau integration notes, section Release 2.0).

Fixes in metal
--------------

A fix uses a spare gate in the metal and via layers alone. The gate's inputs are taken off the
group's tie-low net onto the nets of the fix, and its output is connected where the fix needs it.
The gate stays where it is. A spare flop is used in the same way, and in addition its CLK pin goes
to the nearest leaf net of clk and its SI and SE pins into a chain. The chain file and the scan
shift test then change with it, and the fix's run must meet the insertion window, the skew and
scan shift again.

A bit of the revision is changed by moving its net, at the ID read data, to bit 0's tie-high net
for a 1 or to a tie-low net for a 0. Its own tie cell is left in place.

ECO flow
--------

The ECO flow of release 1.4 (eco/) stays for a later fix that needs new cells. From an RTL patch it
synthesizes the patched RTL, brings a copy of the routed database to that netlist with the router's
netlist update, puts each new flop into a clk chain at the place that its clock leaf's arrival
gives in that chain's latest-to-earliest order and writes the chain file again, places the new
cells with every start cell locked, repairs setup and hold on the patch, routes the nets whose pins
changed, gives the new cells and the cells on their paths the Vt that their slack needs, adds fill
and writes the final views. It therefore adds cells, refills and steps Vt, and is not a fix in
metal alone. A mode that works in metal alone, with ``base_layers`` kept in the frozen check, is
not written, and is left to the fix that needs it. With this flow ECO 1 gave the figures below in
release 1.4 (runs 54, 58 and 56, record "Runs 51 to 58: ECO 1 sign-off"). Added and removed cells
count logic cells, and fill is counted apart.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tau_eco1``
     - ``tau_1600_eco1``
     - ``tau_l4_eco1``
   * - Logic cells added, of them flops
     - 551, 35
     - 612, 35
     - 485, 35
   * - Logic cells removed
     - 20
     - 23
     - 19
   * - Base cells resized (Vt), moved
     - 19, 0
     - 43, 0
     - 0, 0
   * - Fill cells added, removed
     - 418, 622
     - 422, 696
     - 410, 562
   * - Nets of the base with other pins, rerouted
     - 460, 947
     - 460, 995
     - 425, 906

The detailed route also rerouted nets of the base whose pins did not change (487, 535 and 481),
next to the patch's new wires.

Reference model and test cases
==============================

``model/tau_model.py`` is the bit-exact reference model. It gives requant, one pair, the results
of one user from its items, candidates, descriptor and model parameters, and the packing of the
weight memory image and of the result words. ``python3 model/tau_model.py --self-test`` checks it
against hand-worked values.

``tests/gen_cases.py`` writes the expected-result cases of ``tests/cases`` from the model. Each
file begins with one comment line and then holds one 256-bit word per line as 64 hex digits,
readable by $readmemh, in the order listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Words
     - Content
   * - 0 to 63
     - Weight memory image, model 0 at words 0 to 31 and model 1 at 32 to 63
   * - 64
     - Number of users U in bits [31:0]
   * - Per user
     - Descriptor in bits [63:0], then N items in bits [127:0], then C candidates in bits [127:0],
       then the C expected result words

The cases are basic (two users, both models, three segments with an empty one, a partial tile at
four lanes), extremes (saturation at every requantization, maximum shifts, one-item segments, the
40-bit and 48-bit bounds, histories of 1 and 1,024 items, starts beyond the length, reserved bits
set) and models (alternating models with different shifts and scales).

Known weaknesses
================

The weaknesses below are known and stay open. Each names the run or record that showed it, or
says that it rests on reasoning.

Timing and clocks
-----------------

- At sign-off of release 2.0 the setup slack at SS is +27.2 ps in ``tau``, +10.5 ps in
  ``tau_1600`` and +14.8 ps in ``tau_l4``, and the hold slack at FF is +4.8, +3.1 and +6.4 ps
  (record runs 70, 68 and 72). Each configuration was built from one placement seed, and the seed
  alone moves groups inside a lane by 50 to 70 ps, so a change of margin against release 1.4 is
  not traced to the folded read-back logic or the spares. The items below give the figures of the
  runs that they name, from earlier releases.
- The cell leakage at TT after Vt recovery is 66.84 uW in ``tau``, 90.14 uW in ``tau_1600`` and
  90.22 uW in ``tau_l4`` (runs 70, 68 and 72), against 37.41, 68.64 and 44.34 uW in release
  1.4. Before recovery the layouts of release 2.0 hold 9.4% to 10.9% SLVT cells, against 2.4% in
  release 1.3's ``tau``, and recovery leaves 3.4% to 4.6%. Why the repairs of release 2.0 reach
  for SLVT so much more was not traced.
- The port registers' window is the tightest clock target: the candidate input registers of
  ``tau`` stand 22.4 ps before the registers' mean at SS (limit 25 ps), because the routed tree
  places them 11 to 16 ps earlier than the placement's estimate aims (record "Runs 62 to 72:
  release 2.0 layouts", section Clock schedule).
- Hold was thin in every configuration at FF in release 1.3: +6.3 ps in ``tau`` (the chain hop from
  u_lane[1].u_stage_layer2.info[5] into the weight store), +4.9 ps in ``tau_1600`` (an SRAM input)
  and +4.1 ps in ``tau_l4`` (scan_in[8] into a lane's scale total). The repair after global routing
  brings every end to the 10 ps margin, and extraction takes up to 7 ps off some of them.
- The 1.6 GHz grade has +6.3 ps of setup at SS on res_tready's path to
  u_result_out.spare_valid_q, which runs through three hold buffers that guard the register's
  other inputs. Its macros stand 3.0 ps above the 300 ps insertion floor.
- The 1.6 GHz grade's clock schedule came out 9 to 14 ps off the placement estimate's aim for one
  macro and for the descriptor registers (run 25), so the grade aims them nearer the mean, which
  costs hold buffers on the SRAM inputs.
- Setup in ``tau`` was +16.4 ps at sign-off in release 1.3. The worst paths are in the pooling and layer-1
  carry-save trees, where the capture register sits on a clock leaf 50 to 65 ps earlier than the
  launching one. Putting both on one leaf would give about 20 ps. Not tried.
- No useful skew is used in any configuration.
- The derivative's tree needed its buffers spaced up to 120 um apart to stay under 380 ps (run
  36). Only one other tree setting was tried.

Floorplan
---------

- Each lane is placed in two or three parts on both sides of the weight macro, and in the
  derivative only 34% to 59% of each lane lies on its planned side (run 34). Regions by lane (run
  24) and by halves (run 34) placed the lanes but pushed the shared units to the edges, and were
  dropped. A region over the critical lane groups alone is not tried in release 2.0, because a
  trial at placement cannot show its effect: the groups move by 50 to 70 ps with the placement
  seed alone, the layer 1 carry-save trees are not among the groups of the lane trial, and their
  misses come from clock leaves, which placement with ideal clocks cannot show. The attempt needs
  four seeds or more, the carry-save group and a judgement after the clock tree.
- Every configuration was built from one placement seed. Groups inside a lane move by 50 to 70 ps
  at placement with the seed alone (record of runs 24 to 26).

Hold buffers
------------

- The chain hops to a later leaf inside the reorder's 4 ps step still take about 150 buffers in
  ``tau``. A strict latest-first order inside each step might save up to half of them. Not tried.
- The SRAM inputs of ``tau`` take 1,769 hold buffers with a median hold slack of 53 ps at FF,
  since several macros' repair choices stood up to 28 ps after their aim and many inputs share a
  driver.
- The descriptor input registers of ``tau`` stay at the mean, since no feed of their clock gate lay
  between -20 ps and the mean.

Verification
------------

- Two mutants survived in the derivative's mutant run of release 1.3 and one in ``tau``'s. The
  stuck bit of a frame-cycle comparison (next_cycle >= 10 with bit 0 stuck at 0) cannot change its
  result, since 10 is even, which a satisfiability proof over all 32 values shows. The
  derivative's second survivor sets lane 0's sum-stage flag out of reset. The frame counter
  reloads that flag before the accumulate stage reads it, so by reasoning it changes no output,
  but this was not proved. Both mutants, applied to a single lane, passed all twelve bench runs at
  three and four lanes, and the locked testbench takes no new test for them. The mutant runs of
  release 2.0 left the same survivors: the frame-cycle comparison in all three and the sum-stage
  flag in ``tau_l4`` (runs 68, 70 and 72).
- Of the read-back logic, the mutant draw of release 1.4's sign-off run on ``tau_eco1`` (run 54)
  picked one mutant, the decoded window stuck at 1 in the read data selection, which the bench
  caught. Faults planted in a copy (a mark kept through either reset, a read-back ahead of the
  layer 1 reads, a wrong decode) each failed the bench, and those tries have no run record. A wrong
  reset value of the decoded window's flop would not be seen by the bench, because the flop then
  differs from the decode of the captured address only before the first request after a reset,
  when no request reads it. The reset terms of the two marks are redundant, since the read is
  already held off in either reset, so a mutant that drops them would survive.
- The csr reset sweep of the read-back run moves the reset's entry into the clk half one core
  cycle at a time, but not its phase against clk_csr.
- The review's stage-gate assertions compare each gate enable with the expression that it is built
  from, so they guard later edits only. The partial-tile behaviour itself is checked by the
  testbench's review run.
- The planted clock-window fault puts a delay cell on the latest port register's clock pin in a
  copy of the final database, with its new pins unrouted, so only their pin loads count.
- The lane spread check was seen to fail on a lane moved to the wrong side, on a missing weight
  macro and on an unreadable database. Its branches for a missing lane and an empty lane were
  never run.
- The derivative's LEF comparison reads the pins in file order, which the abstract writer sorts by
  name, so the order along each edge is the comparison that counts. The SPEF design name of the
  views is not read back.
- The grade's plan quotes 292.2 ps used on res_tready and +1.6 ps on the scan ports at 625 ps on
  release 1.1's layout. ``make setup-terms`` measured 293.8 ps and +23.4 ps, and the source of the
  plan's figures was not found. The Vt estimate of ``make vt-budget`` swaps in memory and was not
  timed for hold, slew or leakage.

Spare cells and later fixes
---------------------------

- No fix has used a spare gate, a spare flop or a revision tie, so the rewiring of section Spare
  cells and revision ties has not been tried on a layout. The ECO flow has no mode that works in
  metal alone.
- No check exercises a spare cell. The spare report shows every group present and placed, but
  the reset simulation runs on the RTL, and in the gate simulation and scan shift of the routed
  netlist every spare keeps its inputs on its tie-low net, so no spare is seen to switch (by
  reasoning).
- The channels of the north row take no group, so their cells lie up to
  93.3 um from the nearest group in ``tau`` (spare report of run 70), where the report sets no bound.
- The ECO flow adds cells, refills and steps Vt. In release 1.4 it moved 0 to 43 base cells one Vt
  faster, so the cell leakage of ``tau_eco1`` was above release 1.3's (37.41 against 32.6 uW at
  TT), and its detailed route moved 481 to 535 nets of the base whose pins did not change, since
  holding every other net as fixed wires left the router no access to some of the new cells' pins
  (records "Runs 51 to 58: ECO 1 sign-off" and "Runs 59 to 61: release 1.4"). Routing the changed
  nets in a separate router session with the held nets as special wires, and splicing the result
  in, was not tried.

Estimates and coverage of the sign-off run
------------------------------------------

- Paths through the SRAM macros, their leakage and their share of power and IR drop rest on the
  kit's abstract, typical-only views and are estimates.
- The static IR drop is fed over the block's own M9 supply pins, since the chip's bump plan is not
  known at this level.
- The rule deck ran on 107 of ``tau``'s 532 windows and 116 of ``tau_l4``'s 580. LVS traced metal
  and vias to the cells' pins without extracting devices, since the kit has no LVS deck. The power
  check's activity has no glitches.
- With the buffer at its clock root, the timing model of ``tau`` reads 0.8 to 1.0 ps worse than
  the netlist at every output (release run 73), so the views read-back lets an output's model read
  up to 3 ps worse and holds a model that reads better to 1.0 ps.
- The delivered SDC holds at SS. The views were timed at SS only and compared arc by arc across
  the three corners.
- The clock power of ``tau`` is 0.1 mW above release 1.0's (12.4 against 12.3 mW), for the tap
  buffers and larger clock gates of the schedule.
- A lane takes about 19,000 cells against the plan's 16,000, so ``tau`` placed 76,217 cells in
  release 1.1 against the estimate of 78,000 and ``tau_l4`` 96,346 in release 1.3 against about
  99,000.
- The register count of the first synthesis grew from 16,591 (run 1) to 18,605 at three lanes
  and to 23,460 at four. The cause was not traced.

..
   ============================================================================
   interface.rst
   Ports, registers and request outcomes of tau
   ============================================================================

=====================================
tau interface
=====================================

.. sectnum::

Overview
========

``tau`` takes a descriptor and two AXI4-Stream inputs of history items and candidates from the
gather engine on its west edge, and returns one result beat per candidate on an AXI4-Stream output
on its east edge. A register port on its own clock loads the model weights and reports status.
Every stream port is on ``clk`` and the register port on ``clk_csr``, which is asynchronous to
``clk``. The function and the arithmetic are given in the tau target attention unit
specification, section Function.

Every input is registered at the pin (with at most an enable select in front of the register), and
every output comes straight from a flop. No path runs combinationally from an input to an output.

Ports
=====

The ports are listed below. The order of the pins along each edge is given in the specification,
section Pins.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - clk
     - in
     - 1
     - south
     - 
     - Core clock, 680 ps
   * - rst_n
     - in
     - 1
     - south
     - async
     - Core reset, active low
   * - clk_csr
     - in
     - 1
     - south
     - 
     - Register port clock, 2.5 ns
   * - rst_csr_n
     - in
     - 1
     - south
     - async
     - Register port reset, active low
   * - desc_valid
     - in
     - 1
     - west
     - clk
     - Descriptor valid
   * - desc_ready
     - out
     - 1
     - west
     - clk
     - Descriptor ready
   * - desc_data
     - in
     - 64
     - west
     - clk
     - Descriptor (section Descriptor)
   * - hist_tvalid
     - in
     - 1
     - west
     - clk
     - History beat valid
   * - hist_tready
     - out
     - 1
     - west
     - clk
     - History beat ready
   * - hist_tdata
     - in
     - 128
     - west
     - clk
     - History item, element e (INT8) at [8e+7:8e]
   * - hist_tlast
     - in
     - 1
     - west
     - clk
     - Last item of a user
   * - cand_tvalid
     - in
     - 1
     - west
     - clk
     - Candidate beat valid
   * - cand_tready
     - out
     - 1
     - west
     - clk
     - Candidate beat ready
   * - cand_tdata
     - in
     - 128
     - west
     - clk
     - Candidate, element e (INT8) at [8e+7:8e]
   * - cand_tlast
     - in
     - 1
     - west
     - clk
     - Last candidate of a user
   * - res_tvalid
     - out
     - 1
     - east
     - clk
     - Result beat valid
   * - res_tready
     - in
     - 1
     - east
     - clk
     - Result beat ready
   * - res_tdata
     - out
     - 256
     - east
     - clk
     - Result, element e (INT16) at [16e+15:16e]
   * - res_tlast
     - out
     - 1
     - east
     - clk
     - Last result of a user
   * - csr_req
     - in
     - 1
     - south
     - clk_csr
     - Register request, level
   * - csr_we
     - in
     - 1
     - south
     - clk_csr
     - Write when high, read when low
   * - csr_addr
     - in
     - 16
     - south
     - clk_csr
     - Word address
   * - csr_wdata
     - in
     - 32
     - south
     - clk_csr
     - Write data
   * - csr_ack
     - out
     - 1
     - south
     - clk_csr
     - Register acknowledge, level
   * - csr_rdata
     - out
     - 32
     - south
     - clk_csr
     - Read data, valid while csr_ack is high
   * - scan_en
     - in
     - 1
     - north
     - 
     - Scan shift enable, test enable of every clock gate
   * - scan_in
     - in
     - 16
     - north
     - 
     - Scan chain inputs, chains 0 to 14 on clk, chain 15 on clk_csr
   * - scan_out
     - out
     - 16
     - north
     - 
     - Scan chain outputs, low until the chains are stitched

In functional mode scan_en must be low. The port budgets are given in the specification, section
Port budgets.

Descriptor
==========

A descriptor describes one user. Lengths are stored minus one, so every descriptor is legal. The
fields of desc_data are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Name
     - Content
   * - 9:0
     - N - 1
     - History length minus one (N = 1 to 1,024 items)
   * - 17:10
     - C - 1
     - Candidate count minus one (C = 1 to 256)
   * - 19:18
     - S - 1
     - Segment count minus one (S = 1 to 4)
   * - 29:20
     - st1
     - First item of segment 1, used when S >= 2
   * - 39:30
     - st2
     - First item of segment 2, used when S >= 3
   * - 49:40
     - st3
     - First item of segment 3, used when S = 4
   * - 50
     - model
     - Model of the user (0 or 1)
   * - 63:51
     - 
     - Reserved, ignored

A start may take any value, including one at or beyond N, equal to another start or below an
earlier one. The segment of each item follows the segment rule of the specification, section
Segment rule.

A descriptor is accepted whenever desc_ready is high, whatever the ready bit of its model says. The
block may hold desc_ready low for any number of cycles.

Streams
=======

History and candidates
----------------------

After a descriptor is accepted, the history stream carries exactly N beats for that user (item i
is beat i) and the candidate stream exactly C beats (candidate c is beat c). Users follow one
another in descriptor order on both streams. The two streams are independent, and the block may
hold either ready low for any number of cycles. Each stream has an input register and a skid
register at the pins, so the block can accept up to two beats of a stream before the descriptor
of their user, and holds them until that user is loaded.

tlast should be high on beat N - 1 of each user on the history stream and on beat C - 1 on the
candidate stream. The block checks each beat against its own count:

* A beat with tlast high that is not the last of its user sets the stream's sticky error bit.
* The last beat of a user with tlast low sets the stream's sticky error bit.
* The beat counts alone decide where a user ends, so a wrong tlast changes no item, candidate or
  result.

The bit is set when the beat is taken into its user's buffer. A beat that a core reset drops before
then sets none.

The history stream reports to STATUS bit 0 (hist_tlast_error) and the candidate stream to bit 1
(cand_tlast_error).

Results
-------

The result stream carries one 256-bit beat per candidate, in candidate order, with users in
descriptor order. res_tlast is high on the last candidate of each user and low on every other beat.
The sink may hold res_tready low for any number of cycles. Results are never dropped while the core
is out of reset. When the result queue lacks room the unit stops starting tiles, and the input
streams are then held back once their buffers are full.

Register port
=============

Handshake
---------

The register port is a level handshake on clk_csr:

#. The requester raises csr_req with csr_we, csr_addr and csr_wdata stable.
#. It holds them until csr_ack is high.
#. It then drops csr_req, and the block drops csr_ack.
#. The next request may start once csr_ack has been seen low.

The requester must raise csr_req only after it has seen csr_ack low. Once a request is done,
csr_ack follows csr_req, so it is low after the first clk_csr edge that samples csr_req low. This
holds across a csr reset too. csr_ack can stay high, or still rise, at the first two clk_csr edges
of a csr reset (section Latencies), but only while csr_req is still held. A request that the
requester drops at the reset is therefore never acknowledged, and the next request may be raised
at the following edge. csr_rdata is valid while csr_ack is high after a read, and after a write it
has no defined value. The port serves one request at a time, and it requires clk to run faster
than clk_csr.

csr_ack rises within 12 clk_csr cycles of the first clk_csr edge that samples csr_req high at the
rated clocks (clk at 680 ps or 625 ps, clk_csr at 2.5 ns), and at any clocks within 4 clk_csr
cycles plus 17 clk cycles, for every register and every request. It falls within 8 clk_csr cycles
of the first edge that samples csr_req low, and the block drops it at that edge, within one
clk_csr cycle of csr_req falling. The rise bounds exclude any time the core spends in reset, and
for a request raised during or just after a csr reset they count from exit edge 6 of that reset
(section Latencies). No access waits on the computation, the streams or the result sink.

The latencies at the rated clocks, counted as the bound is, are listed below. A commit that is
taken and a MODEL_CTRL write spend a first core cycle on their checks, and each model load then
takes three to five core cycles, because it shares the weight memory with the layer 1 reads.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - clk_csr cycles
   * - Read, or write other than a taken commit or a MODEL_CTRL write
     - 4 to 5
   * - Commit (write of slice 7) that is taken
     - 5
   * - MODEL_CTRL write (no load, one or both models)
     - 5, 5 to 6, 6 to 7
   * - Read of WEIGHT_MEM
     - 5

Register map
------------

Addresses are word addresses. The registers are listed below. Addresses outside the map read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x01FF
     - WEIGHT
     - R/W
     - Staging register slices and weight commits
   * - 0x0200
     - MODEL_CTRL
     - R/W
     - Ready bit of each model
   * - 0x0201
     - ID
     - R
     - Number of lanes and revision
   * - 0x0202
     - STATUS
     - R
     - Sticky errors and busy bits
   * - 0x0203
     - ERROR_CLEAR
     - W
     - Clears sticky errors
   * - 0x0800 to 0x09FF
     - WEIGHT_MEM
     - R
     - Weight memory words

A write to a read-only register is ignored, and ERROR_CLEAR reads 0. WEIGHT_MEM and the revision
field of ID came in release 1.4 as ECO 1, and from release 2.0 they are part of the RTL. In
release 1.3 and earlier, WEIGHT_MEM addresses lie outside the map, so they read 0, and ID reads 0
in bits [15:8].

WEIGHT
------

The WEIGHT address is divided into the fields listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Address bits
     - Name
     - Content
   * - 8
     - model
     - Model of the commit
   * - 7:3
     - word
     - Word of the model (0 to 31), weight memory address 32 * model + word
   * - 2:0
     - slice
     - Slice k, bits [32k+31:32k] of the 256-bit staging register

A write puts csr_wdata into slice k of the staging register. A write to slice 7 also commits the
whole staging register, with its new slice 7, to weight memory word {model, word}. A read returns
staging slice k and never reads the weight memory. The weight memory layout of a model is given in
the specification, section Weight memory.

MODEL_CTRL
----------

The fields of MODEL_CTRL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Name
     - Content
   * - 0
     - ready[0]
     - Model 0 may start users
   * - 1
     - ready[1]
     - Model 1 may start users
   * - 31:2
     - 
     - Read 0, ignored on write

Each bit of a write acts on its own model:

* 0 clears ready[m].
* 1 while ready[m] = 0 and busy[m] = 0 loads model m's register set from its words 16 and 17, then
  sets ready[m]. The acknowledge follows the load.
* 1 while ready[m] = 0 and busy[m] = 1 is dropped (ready[m] stays 0) and sets commit_error.
* 1 while ready[m] = 1 has no effect.

When one write loads both models, model 0 is loaded first, and the acknowledge follows both loads.

WEIGHT_MEM
----------

WEIGHT_MEM gives read access to the weight memory, with the address fields of WEIGHT: model in
bit 8, word in bits 7:3 and slice k in bits 2:0. A read returns bits [32k+31:32k] of weight memory
word 32 * model + word. A write is ignored and acknowledged as usual.

The read uses the weight memory in a free cycle, as a commit does. The selected slice is registered
in the next cycle and taken into the held read data of the port in the cycle after. A model may be ready or busy during the read, and no item, result or
cycle count of any user changes. A word that was never written since power-up reads an undefined
value, since the weight memory has no reset. Software can check a model word by word after writing
it and before setting its ready bit, and after a csr reset, which keeps the memory.

ID
--

ID returns ``LANES`` in bits [7:0], the revision in bits [15:8], and 0 in bits [31:16]. The
revision of each release is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Release
     - Revision
     - Register port
   * - 1.3 and earlier
     - 0
     - Without WEIGHT_MEM
   * - 1.4 (ECO 1)
     - 1
     - With WEIGHT_MEM
   * - 2.0
     - 1
     - As release 1.4

Release 2.0 keeps revision 1 because its function is that of release 1.4, so software needs no
change. The revision therefore does not tell release 2.0 from 1.4, and a chip library tells them
apart by their views (tau integration notes, section Release 2.0). From release 2.0 each bit of the
revision comes from a tie cell of its own, which a later fix can rewire in metal (specification,
section Spare cells and revision ties).

STATUS
------

The fields of STATUS are listed below. The error bits are sticky, and the busy bits follow the
core.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Name
     - Content
   * - 0
     - hist_tlast_error
     - A history beat had tlast where the count disagreed
   * - 1
     - cand_tlast_error
     - A candidate beat had tlast where the count disagreed
   * - 2
     - commit_error
     - A commit or a ready set was dropped
   * - 7:3
     - 
     - Read 0
   * - 8
     - busy[0]
     - A user of model 0 has started and its last result word is not yet in the result queue
   * - 9
     - busy[1]
     - Same for model 1
   * - 31:10
     - 
     - Read 0

A user starts when the scheduler issues its first item, which it does only while its model's ready
bit is 1. A user that is accepted but not started does not make its model busy.

ERROR_CLEAR
-----------

A write with bit k high (k = 0 to 2) clears sticky bit k of STATUS. Bits that are low, and bits
31:3, have no effect.

Model load
==========

Each user computes entirely with one version of its model. Software loads model m as follows:

#. Write MODEL_CTRL with bit m low (and the other bit at its current value).
#. Read STATUS until busy[m] is 0.
#. Write the 32 words of model m, eight slices each, slice 7 last.
#. Write MODEL_CTRL with bit m high, which loads the register set and sets ready[m].

A commit (a write to slice 7) to model m while ready[m] = 1 or busy[m] = 1 is dropped and sets
commit_error. Users of model m that are accepted meanwhile wait and start once ready[m] is set, with
the new model. Only words 0 to 17 are used, so words 18 to 31 may be skipped.

After a csr reset the weight memory still holds both models. Writing 1 to MODEL_CTRL reloads the
register sets from it and publishes the models again without rewriting the words.

Resets
======

Behaviour
---------

Each reset acts on its own domain, as given in the specification, section Resets. While its domain
is in reset a port accepts nothing. During a core reset desc_ready, hist_tready, cand_tready and
res_tvalid are low, and during a csr reset csr_ack is low. rst_csr_n must stay low for at least
two clk_csr periods, and rst_n for at least two clk periods. A shorter rst_csr_n pulse can reset
the clk half of the bridge alone, and the register port then acknowledges no request until the
next csr reset.

A core reset drops every user in flight, with its accepted descriptors, beats, lane state and
queued results, and clears the busy bits. It keeps the weight memory, the model register sets, the
ready bits, the staging register and the sticky errors. After the core reset the first history and
candidate beats accepted belong to the first descriptor accepted after it, so the sources must
restart their users with the core.

A csr reset clears the ready bits, the sticky errors and the staging register, drops the open
register request, and leaves the core running.

Latencies
---------

The latencies are counted in rising edges of the clock named. Edge 1 is the first edge at which the
reset synchronizer's first flop captures the new level of the reset pin, which is the first or the
second edge after the pin changes. rst_csr_n has one synchronizer in each clock, and each counts
its own edges. The events are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 8 58

   * - Reset
     - Phase
     - Clock
     - Edge
     - Event
   * - rst_n
     - entry
     - clk
     - 3
     - The ready and valid flops are reset at this edge, so desc_ready, hist_tready, cand_tready
       and res_tvalid are low after it. A transfer at this edge still completes, and a beat or
       descriptor taken at it is dropped with the users in flight.
   * - rst_n
     - entry
     - clk
     - 4
     - Every core register with a reset takes its reset value.
   * - rst_n
     - exit
     - clk
     - 3
     - Last edge of the core logic reset. The logic runs normally from edge 4.
   * - rst_n
     - exit
     - clk
     - 4
     - desc_ready, hist_tready and cand_tready may rise after this edge.
   * - rst_n
     - exit
     - clk
     - 5
     - First edge at which a descriptor or beat can be accepted.
   * - rst_csr_n
     - entry
     - clk_csr
     - 1, 2
     - csr_ack can still rise for a request that the clk half has finished, with the read data of
       that request, but only while csr_req is held high. An edge that samples csr_req low drops
       csr_ack, or keeps it low.
   * - rst_csr_n
     - entry
     - clk_csr
     - 3
     - csr_ack and the request and live levels are reset at this edge, so csr_ack is low after it.
   * - rst_csr_n
     - entry
     - clk_csr
     - 4
     - The clk_csr half of the bridge takes its reset value, and csr_rdata reads 0 after it.
   * - rst_csr_n
     - entry
     - clk
     - 4
     - The clk half of the bridge, the staging register, the ready bits and the sticky errors take
       their reset value. The held read data of the clk half keeps its value.
   * - rst_csr_n
     - exit
     - clk_csr
     - 3
     - Last edge of the clk_csr logic reset.
   * - rst_csr_n
     - exit
     - clk_csr
     - 5
     - The live level rises after this edge.
   * - rst_csr_n
     - exit
     - clk_csr
     - 6
     - First edge at which a request can be launched, whether csr_req was held through the reset
       or raised after it.
   * - rst_csr_n
     - exit
     - clk
     - 3
     - Last edge of the clk half's reset. It accepts a request only after it has seen the live
       level low and then high.

The ready, valid and acknowledge flops are reset by the early reset or the logic reset, so they
enter reset one edge before the logic behind them and leave it at the same edge. No handshake
completes on an edge at which that logic is in reset. res_tvalid stays low through the reset and
after it, until a result of a user accepted after the reset reaches the output stage.

Requests and resources that meet
================================

The outcome of every case in which requests can meet on one address or resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Weight commit and layer 1 reads
     - The layer 1 reads use the weight memory every second cycle and have priority. A commit or a
       model load uses the next free cycle, at most one cycle later. A commit is accepted only when
       its model is neither ready nor busy, so no item in flight reads the model being written.
   * - Weight memory read-back and layer 1 reads
     - The layer 1 reads keep their cycles and priority. The read-back uses the next free cycle, at
       most one cycle later, and changes no item, result or cycle count of a user.
   * - Read-back after a commit to the same word
     - Returns the committed word.
   * - Read-back after a dropped commit
     - Returns the word as it was before the commit.
   * - Read-back of a ready or busy model
     - Allowed. It returns the stored word and changes no user.
   * - Read-back during a model load
     - Both are register requests, and the port serves one at a time, so the read-back runs before
       or after the load in the requester's order.
   * - Read-back of a word never written since power-up
     - Undefined value, since the weight memory has no reset.
   * - Core reset during a read-back
     - The request waits until the reset ends, then reads the weight memory again and returns that
       word. Data of a read made before the reset is never returned.
   * - Csr reset during a read-back
     - Dropped, as every register request (see the csr reset case below). A read-back mark left in
       the clk half is cleared.
   * - Read-back in the first cycle after a reset
     - Served once and normally, after either reset.
   * - Staging register shared by both models
     - One staging register serves every model and word. A write of slice 0 to 6 changes only that
       slice, whatever its model and word bits. The model and word of the slice 7 write choose the
       committed word. The staging register keeps its value after a commit.
   * - Commit to a ready or busy model
     - The commit is dropped, commit_error is set, slice 7 of the staging register is still
       written, and the write is acknowledged as usual.
   * - Setting ready while busy
     - Dropped. ready[m] stays 0, commit_error is set, and the other bit of the same write acts as
       written.
   * - Clearing ready as a user of that model starts
     - The user starts. busy[m] reads 1 in every STATUS read after the clearing write is
       acknowledged, until that user's last result word is in the result queue.
   * - Status read and error clear
     - Both are register requests, and the port serves one at a time, so each sees the effect of
       the one before it and the order is the requester's.
   * - Status read and an error event
     - A read returns the register as it stood before the core cycle in which the read is
       executed. An event in that cycle shows in the next read.
   * - Error event and its clear in one cycle
     - The bit stays set.
   * - Descriptor for a model that is not ready
     - Accepted, and its beats are loaded as buffers allow. The user does not start and does not
       make its model busy until ready is set, and every later user waits behind it.
   * - tlast early or late on history or candidates
     - The stream's own error bit is set, as given in section Streams. Counting goes on, and every
       item, candidate and result is as if tlast had been correct.
   * - Core reset during a register access
     - The request waits until the core reset ends and then runs once, because the bridge and the
       register block keep their state. A request that the clk half had begun continues after the
       reset, and a model load that the reset cut short starts again from word 16, with ready[m]
       set only at its end. csr_ack rises after the request is done.
   * - Csr reset during a register access
     - If the clk half finished the request before the reset reached it and csr_req is still held,
       csr_ack may still rise at entry edge 1 or 2 with the read data of that request. Otherwise
       the request is dropped and never acknowledged, and it has taken effect only if the clk half
       executed it before the reset reached that half. A request that the requester drops at the
       reset is never acknowledged, even when its next request is raised at the edge after. A
       dropped commit leaves the weight word either entirely old or entirely new. A csr_req still
       high after the reset is a new request, launched at exit edge 6 at the earliest and run once.
   * - Register access in the first cycle after a reset
     - Served once and normally, after either reset. After a csr reset it is launched at exit
       edge 6 at the earliest.
   * - Csr reset with users in flight
     - Users in flight finish with their register sets and their results leave normally. The busy
       bits go on counting. Users not yet started wait until ready is set again. Errors after the
       reset set the cleared bits again.
   * - Core reset with the result sink stalled
     - res_tvalid is low from entry edge 3, stays low through the reset and in the first cycle
       after it, and rises again only for a result of a user accepted after the reset. The queued
       results are dropped.
   * - Both resets together
     - Each domain resets as above. Register requests wait until the core reset ends.
   * - Result queue write and read
     - Writes have priority. The output stage reads in free cycles.
   * - Buffer load and compute reads
     - A user is loaded only into a free buffer, and a buffer is free only after the scheduler's
       last read of it, so the two never meet on one buffer.

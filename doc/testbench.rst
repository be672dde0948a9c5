Testbench
=========

The top-level testbench drives ``mau_top`` at its ports the way its
neighbours do: a parser that sends PHVs on credits, the next segment that
takes every leaving PHV, and a configuration controller on the ring. Every
PHV that leaves is compared with the output of a packet-level reference model
and checked against the order of its flow. The partitions have no bench of
their own and are tested where they stand.

A run is chosen with ``+test=NAME``. Its stimulus and expected outputs are
read from ``tests/cases/NAME/``. They are written by ``model/gen_cases.py``,
which runs the reference model ``model/mau_model.py`` and takes every size
(``SALU_COUNT``, ``STAGE_COUNT``, ``CREDIT_COUNT``, ``QUEUE_DEPTH`` and the
field widths) from ``rtl/mau_pkg.sv`` by parsing it. The generated files are
committed, and ``make cases`` (``tb/bench.mk``) writes them again after a
change of the package, the model or a case. Each case names the sizes it was
generated for, and the bench fails at once when they differ from
``mau_pkg``.

Structure
---------

==================  ==========================  ==================================
module              file                        function
==================  ==========================  ==================================
``mau_tb``          ``tb/mau_tb.sv``            clocks, resets, ``dut``
                                                (``mau_top``), the sequencer that
                                                steps through the case's script,
                                                watchdog, figures
``mau_tb_parser``   ``tb/mau_tb_parser.sv``     parser: counts credits, sends the
                                                case's PHVs at their gaps, clears
                                                its credits while ``rst_n`` is low
``mau_tb_ring``     ``tb/mau_tb_ring.sv``       ring controller: 7-byte frames,
                                                one request outstanding, every
                                                response checked
``mau_tb_monitor``  ``tb/mau_tb_monitor.sv``    hands every ``out_phv`` to the
                                                scoreboard
``mau_tb_pkg``      ``tb/mau_tb_pkg.sv``        case data, scoreboard and checks
==================  ==========================  ==================================

``clk`` takes its period from ``+period_ns``. ``cfg_clk`` runs at 5.01 ns,
0.2% slower than its 5.0 ns, so that its edges slide across the ``clk``
period and the frames of every run cross the synchronizers at many phases.
The power-on reset holds ``rst_n`` and ``cfg_rst_n`` low together for 100
``clk`` cycles. ``cfg_rst_n`` is released first, and ``rst_n`` 8 cycles
later. No output is judged before that. ``scan_en`` and ``scan_in`` are held
at 0.

The bench is built with Verilator from the repository root and run from
there:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module mau_tb \
     rtl/mau_pkg.sv $(ls rtl/*.sv | grep -v mau_pkg.sv) rtl/macros/*.sv \
     tb/mau_tb_pkg.sv tb/mau_tb_parser.sv tb/mau_tb_monitor.sv \
     tb/mau_tb_ring.sv tb/mau_tb.sv -j 4 --build-jobs 4
   obj_dir/Vmau_tb +test=workload +period_ns=1

The package comes first in the file list. The bench's own files still give
Verilator lint warnings (``SIDEEFFECT`` in the package's check of short-pulse
survivors in the sign-off build, and ``WIDTHEXPAND`` in a build by hand),
none in the RTL. A build outside the sign-off command also needs a
simulation model of the kit's clock gate ``ICGx1_ASAP7_75t_R``, which is kept
under ``build/`` and never committed.

``+verbose`` prints every output and frame with its edge. ``+keep_going``
prints every failure and goes on to the end. It is for diagnosis only, and a
run with a failure never ends with ``BENCH PASS``.

Case files
~~~~~~~~~~

``packets.txt`` holds one line per PHV, in the order in which the parser
sends them:

============  ==============================================================
column        meaning
============  ==============================================================
serial        packet number, also in bits 31:0 of PHV word 7
tag           flow tag of the packet, from the model of the hub's hash
gap           cycles from the previous packet's entry, at least
strict        the gap must be met exactly (the parser fails the run if a
              missing credit delays the packet)
latency       0 any, 1 exactly 30 cycles, 2 more than 30 + 23 cycles
role          writer (1) or reader (2) for the figure of the run
dep           the output holds a word written by a remote write
optional      a core reset may drop the packet
in_phv        PHV sent
out_phv       PHV expected at ``out_phv_data``
============  ==============================================================

Every case's PHVs carry the flow key in word 0, the action row of each stage
in bytes 8 to 11 (``ACTION_SELECT`` of stage j is byte 8 + j), random operands
in words 2 to 6, and a signature with the serial number in word 7.

``script.txt`` is a list of steps, each on one line. ``cfg`` carries a whole
request and its expected response with the mask of the bits that the model
knows. ``release N`` lets the parser send the packets below serial N, and
``drain`` waits until all released packets are out. The other steps start
resets (``reset``, ``core_reset``, ``core_reset_begin``, ``core_reset_end``,
``cfg_reset``), wait for the traffic (``wait_sent``, ``wait_out``), read the
hub's queue count (``poll_hub``), and check the figures and the rules of the
run. Three steps give a reset of an exact length. ``core_pulse N`` holds
``rst_n`` low for exactly N ``clk`` cycles and can start a frame at the first
ring edge after it, whose answer the step then waits for. ``core_race N D``
sends a register write, starts such a pulse D ``clk`` cycles after the
write's first byte and then reads the register back. ``core_race_write N D G``
does the same with a ``MEM_WRITE`` that is configuration write G, whose moment
the outputs of its flow give. After an ACK the write must have landed ahead
of every packet of the flow, and after a BUSY it may also never have been
done. ``expect_memory_races`` fails unless such writes were answered both
ways since the last check. ``ring_pulse N L`` cuts
a frame L ring cycles after its first byte with a ``cfg_rst_n`` pulse of
exactly N ring cycles, and the next frame's first byte comes in the first
ring cycle after the pulse. The line also carries the cut frame's expected
response, so that fragments of either can be recognized. Two group numbers at
its end make the cut frame and the next one configuration writes whose
moments are taken from the ports, as for ``cfg_group``, where the cut write
may also never be done. ``reset_overlap L K P`` pulls ``cfg_rst_n`` low for
exactly 3 ring cycles and ``rst_n`` low for L ``clk`` cycles from the ``clk``
edge K cycles after the ring reset's edge, each just after a rising edge of
its own clock. P is 1 when the case expects a power-on. The step fails when
the overlap lies where the interface leaves the outcome open, and then waits
for the C credits. ``expect_survivors`` and ``expect_strays`` report what a
pulse below the minimum let through, and ``credit_race`` with
``expect_credit_race`` brackets a reset after which the parser offers a PHV
in the cycle of the first returned credit. ``section`` prints a heading, so
that the last one before a failure names the part of the run.
``ring_core_pulse N L`` cuts a frame as ``ring_pulse`` does but sends no frame
after the ring pulse. A core pulse follows a given number of ``clk`` cycles
after the ring pulse ends, and the next frame starts at the first ring edge
after the core pulse and must be answered exactly. ``alternates.txt``
(``config_writes``, ``cfg_reset`` and ``core_reset``) lists how the outputs of
a flow change with the moment at which a configuration write lands among its
packets.

Reference model
---------------

The model works at packet level. It holds the configuration registers, the
action rows and the bank contents, and it processes the packets one after
another in the order in which they arrive. For every stage it computes the key
and the H3 index of each bank, reads the enabled banks, runs the ALUs and
applies the LOCAL updates, the PHV write-back and the one remote write of the
packet. The bench does not check the pipeline's timing against a cycle model.
It checks that speculation, stale marking and replays give exactly the
sequential result, which is what the state consistency rules of the plan
promise when each written entry is used by one flow. The generator checks
that condition on every case, and lists the few entries that a run shares
between flows on purpose (a writer and its readers). Those cases are built
so that the plan's windows and holds decide the order. The windows W(j) are
derived from the plan's pipeline positions (25, 18, 11 and 4 edges for stages
0 to 3).

The model does not know which packets go stale. The generator marks those
that the plan's windows and latencies make stale as ``replayed`` and those
that cannot wait anywhere as ``fixed``. Everything else may leave at any time
after its entry, as long as its flow keeps its order.

The model settles these points, on which the specification says nothing or
leaves the choice to the user of the block:

* A reservation with no remote-write bit after it writes nothing. The first
  remote-write bit after the reservation (lowest stage, then lowest ALU) gives
  the one WRITE. A remote-write bit before any reservation does nothing.
* Only the bits that a register defines are compared on a read, so the
  unused bits above each field are not checked. Stage ``STATUS`` is compared
  in bits 5:0 and 8. The ``held_full`` bits of banks that do not exist must
  read 0, and so must every ``ring_parity`` bit in every run, because no ring
  word is corrupted. Every ``held_full`` bit must read 0 as well, except in
  the part of ``consistency`` that fills a held table on purpose, because no
  other part holds more than eight entries of one bank.
* After a core reset in mid-traffic, every entry that a dropped packet may
  have written is unknown, and the cases read only entries known before the
  reset. The top's ``SCRATCH`` and the hub's ``MEM_DATA`` and ``MEM_WRITE``
  registers are configuration registers, so a core reset alone keeps them.
  ``MEM_WRITE`` reads back the fields of the last write (address, stage,
  bank and bit 16), and only those bits are compared.
* The reset of the ring ends at the top's port. A frame whose first byte is
  in the first ring cycle with ``cfg_rst_n`` high must be answered, whatever
  the reset pipeline inside the segment.
* A frame is "sent while the core reset is in effect" when ``rst_n`` has
  been low for at least 32 ``clk`` cycles before its first byte and stays low
  until its response is in.
* A write whose register access meets a shorter core reset may be answered
  either way. ACK means that the register holds the new value and BUSY that
  it is unchanged, which the read after ``core_race`` checks.
* A PHV offered while ``rst_n`` is low, or in the two cycles after a short
  pulse while the reset is still on its way to the hub, has no credit and
  must never leave. After the 8-cycle reset of ``core_reset`` the offers go
  on until the parser sees the first returned credit, so the last one is
  sampled with that credit. The parser cannot have counted it, so the hub
  must drop that PHV too.
* A packet that leaves after a 1-cycle core pulse is "whole and unchanged"
  when it was in flight at the pulse, has not left before, leaves before
  every later packet of its flow, and every PHV word that the model leaves
  at its input value (the key, the action bytes, the signature and every
  word its own stages do not write) still has that value. Its other words
  may differ from the model, because packets ahead of it were dropped before
  they updated the stages it passes after the pulse.
* A ring fragment is "made of bytes of the cut frame" when it is a run of
  consecutive bytes of the cut request or of its expected response, at any
  offset. Data bytes that the response's mask leaves open match anything.
* A configuration write under traffic may land at any point among its flow's
  packets that fits every output of the flow, after the flow's packets that
  left before the frame started and before those that entered after the
  acknowledge.
* Writes to ``ID``, and memory writes to a bank that does not exist, are not
  defined, and no case makes one.
* A ``MEM_WRITE`` whose frame a ring reset cuts after the hub has taken it
  gets no answer. A try of its bubble that is already out may still land,
  with the cut frame's own data, but the hub sends no further try. The next
  ``MEM_WRITE`` frame waits until that try has come back and then sends its
  own bubble. The cut write is therefore done whole or not at all, before the
  next write is answered.
* In ``queue_threshold``, a stale packet that finds the link register taken
  by a bubble is written to the queue. The queue's head register is refilled
  only by a dequeue, which waits for a cycle without an enqueue (plan, "Queue
  occupancy"). A dense stale stream behind a bubble therefore stops the
  replays after the first one, the free link slots go to new packets of the
  same flow, which are sent already stale, and the queue fills until credits
  are withheld.

Checks in every run
-------------------

* Every PHV that leaves carries a serial of the case. It was sent, has not
  left before, was not dropped by a core reset, is the next packet due in its
  flow, and equals the model's PHV in all 512 bits.
* A ``fixed`` packet leaves exactly 30 cycles after it entered, and a
  ``replayed`` one later than 30 + 23 cycles.
* A replay whose output holds a ring write that made it stale shows that
  write. That is, the replay read the bank on a later edge than the write
  landed there.
* Every released packet leaves before the drain limit. At the end the parser
  holds exactly C = ``CREDIT_COUNT`` credits, has never held more, and has
  seen no unknown ``in_credit``. ``out_phv_valid`` and ``cfg_out_valid`` are
  never unknown after reset.
* Every response frame has seven consecutive bytes and the node, op, address
  and data of the model. A request gets no second response, and a response
  nobody asked for fails the run.
* Every run ends, once drained, by reading ``STATUS`` of every stage (no
  ``held_full``, no ``ring_parity``) and of the hub (no ``overflow``, an
  empty queue).
* A watchdog ends a run that runs past its case's cycle limit, and a drain
  that runs past its limit fails.
* The case's sizes equal ``mau_pkg``'s, and a missing or unreadable case file
  or line fails the run.

A run ends with ``BENCH PASS`` only when none of these checks failed. A
failure prints ``BENCH FAIL`` with the edge and the reason, and raises
``$error``.

Figures
-------

Edges are counted from the one that samples ``in_phv_valid``. A PHV that
waits nowhere reads stage 0's banks at edge 7 and has stage 3's result
register at edge 27 (plan, "Stage pipeline" and "Forward path and ring").

=======================  ================  ===================================  =======  =========
figure                   run               measured from the ports              planned  bound
=======================  ================  ===================================  =======  =========
``throughput_mpps``      ``workload``      PHVs accepted per microsecond from   1000     1000 min
                                           the 200th to the 200th-last packet
``ring_write_cycles``    ``ring_write``    read edge of the first reader that   5        8 max
                                           sees the new word, minus one, less
                                           the writer's stage 3 result edge
``stale_return_cycles``  ``stale_return``  latency of the replayed reader,      4        11 max
                                           less the writer's and the 23
                                           cycles of the stages
``workload_from_ns``,    ``workload``      entry times of the packets that      none     none
``workload_to_ns``                         bound the throughput window, for
                                           the power analysis
=======================  ================  ===================================  =======  =========

The outputs of the packets in the throughput window must also leave one per
cycle.

The windows W(j) and the rule that a replay reads a bank after the write that
made it stale rest on the planned counts, so the bench fails when
``ring_write_cycles`` is not 5 or ``stale_return_cycles`` is not 4, not only
when a bound is missed.

Runs
----

Sizes below are at ``SALU_COUNT`` = 2. In a bench-only sign-off run against
the current RTL (``--only lock,design,bench``) the twelve runs took about 20 s
of wall time together (0.1 to 5.2 s each, on a machine shared with
place-and-route runs), inside the 40 s allowed. ``cfg_reset`` and
``local_interleave`` take longest, because most of their frames are sent with
the segment idle. The two parts for the configuration mark at the end of
``cfg_reset`` and ``config_writes`` add 6 and 5 us of simulated time and
about 0.2 s of wall time, and the retried bubbles at the end of
``queue_threshold`` add 6 us and about 0.2 s. With the rider rounds of
``queue_threshold`` the twelve runs took 25 s of wall time together in
bench_top_15 (queue_threshold 10.2 s of it, while eight runs shared the
machine). With its second rider pair they took 36 s in bench_top_16, with
all 15 cores busy (queue_threshold 17.3 s of it), and ``queue_threshold``
alone takes about 5 s on an idle machine. With the raised guest and rider
rounds and the window positions of ``consistency`` (commit 6b509e6 and the
next), a bench-only run of the top took 34 s for the twelve runs, again with
every core busy (queue_threshold 16.6 s, consistency 3.1 s). The run time is simulated time.

====================  =======  ======  ========
run                   packets  frames  run time
====================  =======  ======  ========
``workload``          3168     62      14 us
``ring_write``        42       22      4 us
``stale_return``      439      43      8 us
``replay_order``      12688    70      28 us
``flow_hold``         4162     131     31 us
``queue_threshold``   5755     250     271 us
``core_reset``        2401     224     70 us
``cfg_reset``         5394     1803    365 us
``config_writes``     4842     223     72 us
``local_interleave``  1155     917     155 us
``remote_stale``      320      65      12 us
``consistency``       7405     366     89 us
====================  =======  ======  ========

The interface sets a minimum reset pulse of 2 ``clk`` cycles for ``rst_n``
and 3 ``cfg_clk`` cycles for ``cfg_rst_n``. At and above the minimum the
bench checks the exact behaviour, and below it the weaker outcome that the
interface states, and nothing worse:

===============  ===========  ====================  ==========================================
reset            pulse        run                   check
===============  ===========  ====================  ==========================================
``rst_n``        8 cycles     ``core_reset``        exact, with the credit race
``rst_n``        3, 2 cycles  ``core_reset``,       exact
                              ``config_writes``
``rst_n``        1 cycle      ``core_reset``        below the minimum: stated outcome checked
``rst_n``        1 cycle      ``config_writes``     exact (segment idle, nothing in flight)
``cfg_rst_n``    12 cycles    ``cfg_reset``         exact
``cfg_rst_n``    3 cycles     ``cfg_reset``         exact
``cfg_rst_n``    2, 1 cycles  ``cfg_reset``         below the minimum: stated outcome checked
both             2 to 20, 3   ``cfg_reset``         power-on or not, outside the open band
===============  ===========  ====================  ==========================================

workload
~~~~~~~~

48 flows at one PHV per cycle for about 3,000 packets, with every ALU of every
stage enabled. Stage 0 and stage 2 each have one SHARED bank. Stage 0's
SHARED entry is reserved by every packet and written back from stage 3, and
stage 2's is read. Each flow has entries of its own and comes back only after
48 slots, longer than any window, so no packet goes stale. The run passes when
every output matches and the throughput is one PHV per cycle in and out. Its
activity between ``workload_from_ns`` and ``workload_to_ns`` gives power.

ring_write
~~~~~~~~~~

Stage 0's window of bank 0 is set to 0, so readers are never stale. A writer
reserves the entry at stage 0 and writes it from stage 3, and a stream of
readers follows it, one per cycle. The first reader that sees the new word
fixes the edge on which the write landed. The run passes when the readers
bracket the write and ``ring_write_cycles`` is 5.

stale_return
~~~~~~~~~~~~

Saturated input with one SHARED entry at stage 0. Three times a reader
enters one cycle behind a reserving writer, so it is stale and replayed with
the queue empty. The run passes when each reader's extra latency gives
``stale_return_cycles`` = 4 and its output shows the writer's update.

replay_order
~~~~~~~~~~~~

Fourteen flows with counters on SHARED entries of stages 0, 1 and 2, with
reservations and remote writes from stages 0, 1, 2 and 3, LOCAL counters
beside them, and random gaps between packets. Many packets go stale, some of
them more than once. The run passes when every flow leaves in order and
every counter value is the sequential one.

The run then goes on across three wraps of the hub's 12-bit arrival number
(12,688 new packets in all). Flows with LOCAL entries only, which never go
stale, carry the count to each wrap point at line rate, and 150 packets of
the fourteen flows at random gaps come before and after it. At the first two
wrap points the six flows with a SHARED counter at stage 0 each send two
packets on it just before the wrap, the second of which reads the entry that
the first reserved and goes stale, and three packets that touch no bank just
after the wrap. Those enter within one loop time of the stale reader, so only
the flow filters and their compare of arrival numbers can hold them. At the
third wrap point one of the flows sends a train of 48 packets across the
wrap, every third of which touches no bank, and a write of a spare action row
sends a bubble into it. The bubble stalls the queue, so replays of the train
and of the random flows wait there while older packets of their flows go
round again, and the queue's order check must keep them behind.

After the drain the bench counts, for each wrap, the pairs of one flow whose
arrival numbers lie on either side of it, where the older packet was replayed
and the newer one entered before the older one left. It counts as arrival
number the packets sent since the last reset. The run fails unless every wrap
has at least 20 such pairs and 12 of them within one loop time (27 edges) of
each other, about half of what the current RTL gives:

======  =====  ================
wrap    pairs  within one loop
======  =====  ================
1       43     26
2       71     24
3       604    54
======  =====  ================

Two copies of the RTL in which the flow filter or the queue's order check
compares arrival numbers without the wrap each fail this run with a flow out
of order, at the first wrap point and at the third. A copy of the bench that
expects two packets of one flow on either side of a wrap in the other order
fails at each of the three wrap points.

flow_hold
~~~~~~~~~

One flow at line rate on one SHARED counter, so every packet after the first
is stale or held behind a stale one, and other flows pass between them.

The second part tests the flow tag paths with flows that must not be
mistaken for each other. It runs twice, once with a random ``TAG_HASH`` and
random ``TAG_SELECT`` (a permutation of the key bytes) and once with every
hash bit inverted, so every hash bit is used at both values. Each of 52
trials per half has a flow X whose packet W reserves an entry of stage 0's
SHARED bank and whose next packet A reads it, so A goes stale at stage 0 and
every stage's flow filter keeps its tag. A third packet of X enters exactly
27 cycles after A. Its decision sees A in the hub's stale input register, and
it waits one cycle in the input buffer behind A's replay, so it must be sent
stale. Both are checked as replayed. Then 16 partner flows, whose tags differ
from X's in one bit each (bit b, with the rest of the key difference chosen
at random), follow A within the filter's reach and follow the third packet
within the reach of the hub's sent-stale record. Four more partners differ
from X's key in one random bit. Over a pair of trials X's tag takes both
values of every bit, and over the trials every tag bit meets every distance
(1 to 26 behind A, 2 to 26 behind the third packet). Every partner must leave
at the fixed latency. A replay takes the link slot that a new packet entering
27 cycles after the stale packet would need, so the trials keep partners off
those slots and off the slot behind the waiting packet.

A further part, before the third, sends flows that the hub must mistake for
each other. Its partner flows have keys that differ from X's but give X's
tag (a random vector of the tag hash's kernel added to X's key), so they
follow A within the filter's reach and must be replayed behind it. The tag
select is rotated eight times, two trials each, so that every key byte takes
every byte of word 0. A hub in which key byte 5 never takes PHV byte 5
passed all twelve runs before this part and now fails it:

.. code-block:: text

   BENCH FAIL flow_hold: edge 24592: flow 5bc1 sent packet 4064 out of order, packet 4063 is still due

Only selects inside word 0 are rotated, because the partners' keys are
solved for word 0. A select fault that shows only for PHV bytes 8 to 63
is left to the third part.

The third part changes the hub's tag settings under traffic, in ways that
leave one flow's tag as it is. The plan lets these registers change only
while the segment is drained, so this part steps outside normal use on
purpose. It relies on flow X keeping its tag through each change, and the
bench still checks the order of every packet. Tags never reach the ports, and a change that
moves every tag by the same amount keeps every match, so a select or hash
bit used at the wrong value shows only when the settings change between
packets of one flow. A train of 24 packets of flow X on a SHARED counter
keeps older packets of X waiting for about 24 loops. Three writes follow,
each after the acknowledge of the one before: hash row 18 changes in bit 1
while X's key bit 18 is 0, key byte 0 moves to PHV byte 30, which every
packet of X fills with the same value as its key byte 0, and key bytes 4 and
7 move to PHV byte 63, the top byte of the signature, which X's key also
holds in those bytes. The new selects thus reach past the flow key into the
operand words and the signature. After each acknowledge four more packets of
X enter. They touch no bank, so only their tag keeps them behind the train,
and they must leave in order and replayed.

The run passes when every flow leaves in order, every counter value is
exact, and every partner leaves after 30 cycles.

queue_threshold
~~~~~~~~~~~~~~~

One flow at line rate on one SHARED counter keeps a dense stale stream going
for many loops, because only the head of its train passes in each loop. Four
configuration bubbles (writes to an unused action row) go ahead of the
replays, and the enqueues of the stream behind them fill the single-port
queue. The hub's queue count is read three times after each bubble. The run
checks that the count reaches 64 - 27 - 2 x 6 = 25 and that the parser has
waited at least 8 cycles for a credit.

Fourteen shorter rounds follow, each with a train of 25 to 64 packets and
one bubble, so the queue holds packets while its stale stream is dense.
Twenty-four guest flows per round each reserve an entry of their own and read
it in the next packet, which goes stale and waits in the queue. A third
packet of the guest's flow enters at least 28 to 67 cycles after the read,
beyond the flow filters, so only the hub's match against the queue rows keeps
it behind. The queue takes its rows from a free list, so the row of each
guest is set by the traffic before it. A probe of the hub's match outside the
bench saw a third packet held by exactly one queue row 195 times, in every
one of the 64 rows (in 11 rows only once). With twelve rounds of twelve
guests it saw 91 such holds in 50 rows, and a hub whose row 1 never matched
passed all twelve runs. With the present rounds that hub fails:

.. code-block:: text

   BENCH FAIL queue_threshold: edge 33202: flow 0a8a sent packet 910 out of order, packet 909 is still due

Thirty-six rider rounds follow. Each is a train of 60 to 95 packets of one
flow on its own SHARED counter of stage 0, with one bubble, and twice in it a
pair of another flow with the same counter index: a reader, whose row reads
the counter and writes nothing into the PHV, and a rider, which reads
nothing. The first pair follows the train's 19th packet and the second one
its 30th to 36th, a place that moves by one in each round. The rider can go
stale only behind its own flow. Once
the reader has been replayed and gone stale again on the train's entry, it is
queued behind the rider, and the train's enqueues keep the queue from reading
the rider for longer than a filter entry lives. The hub's order check is then
all that keeps the rider behind the reader. A probe of that check outside the
bench saw it send a rider round 203 times in this run, each time with the one
older packet of its flow in a queue row, in every one of the 64 rows (in 9
rows only once). A queue whose check misses a row lets the rider out first:

.. code-block:: text

   BENCH FAIL queue_threshold: edge 225519: flow de0c sent packet 4330 out of order, packet 4315 is still due

This is the mutant of row 18's tag (bit 10 stuck at 0) from the draw of
signoff_top_12, run on its own mutated netlist (``+signoff_mutant=0``). The
rider rounds lengthen the run from 61 to 233 us of simulated time and by
about 3.5 s of wall time. With 64 rounds of one pair each, the check decided
in 50 rows, but the twelve runs then took 52 s together in the sign-off
command, over its 40 s. With one pair a round after the 18th or 19th packet,
the check decided 51 times in 30 rows, because only the rounds with the pair
after the 19th packet reached it and pairs of rounds shared their rows. The
second pair added 64 packets and no simulated time. The guest and rider
rounds were then raised to their present counts, which take the run from 233
to 271 us.

Five more rounds send a bubble into a stale stream as it comes back. A
writer reserves and sets an entry of stage 0's SHARED bank, and 24 readers of
one flow read it in the slots behind, so all of them go stale and come back
one per cycle. A ``MEM_WRITE`` of the same entry, with the value that the
writer sets, sends its bubble into that stream, and the readers behind it
wait in the queue. The frame starts 56 to 64 slots before the writer, two
slots later in each round. These rounds were meant to retry the bubble while
the queue drains, but stale readers do not stop a bubble (plan, "State
consistency", rule 9), and the writer's WRITE has landed when the bubble
reaches stage 0. A probe of the queue outside the bench saw no retried
bubble anywhere in this run. Because the write stores the value that is
already there, no output depends on its moment.

The last five rounds repeat them with one more packet, a second writer in
the slot behind the readers, which reserves and sets another entry of the
same bank. The ``MEM_WRITE`` goes to that entry with the same value, so its
first try finds the entry reserved and is retried, and the retry comes back
to the stale input while the queue drains the readers one row per cycle. The
replay in the head register must then wait for the retry's slot, and the
queue must not read the next row over it. The probe saw the retry come back
once in each round, with a row read in the cycle before and 9 to 19 rows
still queued, and the try after it wrote the entry. A queue that reads a row
in that cycle anyway, as on a copy of the RTL with ``bubble_next`` stuck at
0, overwrites the waiting replay, and the run fails in the first of these
rounds:

.. code-block:: text

   BENCH FAIL queue_threshold: edge 55256: flow fb6c sent packet 1716 out of order, packet 1715 is still due

The run passes when no packet is lost or out of order and the overflow flag
is clear at the end.

core_reset
~~~~~~~~~~

A core reset alone, 8 cycles long, in the middle of traffic with stale
packets. Six PHVs are offered while ``rst_n`` is low, with a serial that no
case packet has, and none of them may leave. Packets still inside are dropped,
and those released but not sent are never sent. After the reset, the first
packet enters in the cycle after the first returned credit and must leave
after 30 cycles with the value written before the reset. The run passes when
all packets after the reset match, exactly C credits come back, and the bank
mode, window and status registers read back as configured.

The offers after this reset test the credit rule. They carry the PHV of a
packet of the flow ``kept``, whose rows add to LOCAL counters in stages 1 to
3, and they go on after ``rst_n`` rises until the parser sees the first
credit. The last offer is therefore sampled by the hub in the same cycle as
that credit, and ``expect_credit_race`` fails unless exactly one offer met
it. That PHV must never leave, the later packets of ``kept`` must match the
model (so its counters did not move), and the parser must never hold more
than C credits. A hub that accepts a PHV arriving with a returned credit
fails all three:

.. code-block:: text

   BENCH FAIL core_reset: edge 8099: an output carries no packet of this case (word 7 5ea10007ffffffff)
   BENCH FAIL core_reset: packet 440 at edge 8100: word 2 is eccd642b3dc715af, expected eccd642b3dc715ab
   BENCH FAIL core_reset: edge 8199: the parser holds 7 credits, more than the 6 it may

Then pulses of exactly 3, 2 and 1 cycles, two of each in line-rate traffic.
The first comes 55 cycles after the first byte of a write to stage 1's
``WINDOW[0]``, so that it meets the write's register access, while stale
counters pass. The second comes while a train on one SHARED counter and a
bubble keep the stale queue filled (a count of 54 or 55 is read before it),
and a read of the hub's ``STATUS`` starts at the first ring edge after it
and must find the queue empty. PHVs with serial -1 are offered without a
credit from the second cycle of each pulse to two cycles after it, the first
packet enters in the cycle after the first returned credit and leaves after
30 cycles with the LOCAL counters written before the pulse. After the 3-
and 2-cycle pulses no packet that was inside may leave.

The 1-cycle pulses are below the minimum. The top's reset registers reach
the stage input registers and the entry station one edge before the logic
behind them, so each of those registers is out of reset when it takes the
still valid output of the register before it. Here the bench accepts a
packet that was in flight at the pulse and leaves after it, if it is whole
and unchanged (see the points above) and if no more than five leave per
pulse, one per partition edge. Its replay takes a link slot, so a new packet
that should leave after 30 cycles may wait in the input buffer. A script
step after each such pulse fails if any new packet is later by more cycles
than there were replayed survivors. Everything else is checked as after a
longer pulse: the offers without a credit, the first packet on the first
credit, the empty queue, the kept registers and C credits at the end. The
current RTL gives:

================================  =========  =====================  ================
1-cycle pulse                     survivors  of them replayed       new packets late
================================  =========  =====================  ================
during the raced write            4          3                      1 cycle
with the stale queue filled       1          1                      0
================================  =========  =====================  ================

The checks were seen to fail on a copy of the bench that allows no
survivor (``packet 1871 is survivor 1 of one short core pulse, more than one
per partition edge (0)``), and on a copy of the RTL whose stage input
register flips PHV bit 256 in the cycle after its own reset ends
(``packet 1871 survived a short core pulse changed: word 4 is
b2ae4ac2dc4ab617, and its stages leave it at b2ae4ac2dc4ab616``).

Then ``MEM_WRITE`` frames race 2-cycle core pulses (``core_race_write``) with
the segment idle: action row 50 of stages 1 and 3 in turn, the last bank's
LOCAL entry of stages 2 and 3 in turn, and stage 0's SHARED entry, 14 trials
each. The pulse starts 60, 84 to 128 (every 4) and 200 cycles after the
frame's first byte. The hub takes the frame about 91 cycles after that byte,
and the bubble reaches stage 0 six cycles later and stage 3 24 cycles later,
so the pulses fall before the access, across the bubble's pass and after the
answer. Each trial writes new data, and two packets of a new flow then use
the row or read the entry. After an ACK they must see the new data, after a
BUSY the new or the old data, and a second ``MEM_WRITE`` of the same data
then makes the row or entry known again. The current RTL answers BUSY from 84 to
116 cycles and ACK otherwise. Five writes answered BUSY had landed (the
action rows at 104, 112 and 116, the LOCAL entries at 112 and 116), and none
of the SHARED ones, whose ring WRITE is sent from stage 3.

The run ends with two rounds in which a ring pulse cuts a ``MEM_WRITE`` of an
entry X of stage 0 that a stale writer keeps waiting (the writer and blockers
of the last part of ``cfg_reset``), 22 and 24 ring cycles after the frame's
first byte. The first try has been retried once and the second is on its
way when a 2-cycle core pulse starts 5 ``clk`` cycles after the ring pulse
ends and drops it (seen with a probe of the hub's bubble, outside the
bench). The packets in flight are dropped too. The next frame, a
``MEM_WRITE`` of another flow's entry of the same bank, must be answered ACK.
``MEM_DATA`` word 0 then changes, and a packet of that flow must read the
data of the acknowledged write.

These parts lengthen the run from 18 to 70 us of simulated time and from
about 0.5 to 1.9 s of wall time on a loaded machine. On the RTL before the
repairs, the raced writes pass and both rounds fail, because a ring pulse and
a core pulse a few cycles apart reset the configuration there and the next
write stores zeros (``packet 2394 at edge 68112: word 6 is 0000000000000000, expected
ec4679f2ebb8f47d``). A copy of the RTL whose hub answers a dropped
``MEM_WRITE`` as done fails the raced writes (``packet 2311 (output 0 of its
flow) fits no moment of configuration write 3: with 0 ahead word 6 is
0000000000001001, expected 0000000000001003``). Copies whose hub keeps
waiting after a core reset for a dropped try, or for a cut try, leave the
next ``MEM_WRITE`` unanswered (``no response to the frame for node 4, address
0210 within 4000 ring cycles``).

cfg_reset
~~~~~~~~~

The run starts with a sweep of every register of every node: each is
first read once at its reset value, then written with random data in random
order and read back, half of them are
written again, and all are read back a second time, so a write or read that
disturbs another register shows. The stages then get random key selects
within the flow key and keep their random hashes, and the hub gets a random
tag select, so the traffic below uses them.

The reset reads were added after a second mutant draw (see "A second draw"
below), in which a hub hash row whose reset value differed in bit 26 passed
every run. That mutant now fails ``cfg_reset`` on its first read of the
row::

   BENCH FAIL cfg_reset: response to node 4 op 2 address 0115: 49 0115 0c000400, expected 49 0115 08000400 under mask ffffffff

A configuration reset alone, in the middle of 1,600 packets at line rate. The
reset cuts a frame after three bytes, and a whole frame sent while
``cfg_rst_n`` is low must get no answer. The next frame starts in the first
ring cycle after the reset. The run passes when every packet leaves at its
fixed latency with the right value, that frame and all later ones are
answered correctly, the top's ``SCRATCH``, a window register and the hub's
``MEM_WRITE`` keep their values, a request for node 7 comes back unchanged,
and reads of addresses with no register (in a stage and right after
``MEM_WRITE`` in the hub) answer ERROR.

Then ring reset pulses of exactly 3, 2 and 1 ``cfg_clk`` cycles, 61 of each,
while 16 packets of the run's flows enter at line rate just before every
pulse and must leave after 30 cycles with the model's values. Each pulse cuts
a frame at another place on the ring: a frame for node 7, which passes every
node, 1 to 19 ring cycles after its first byte, a read of stage 0, whose
response crosses the whole ring, 8 to 29 cycles after it, a read of the hub,
whose response passes only the tail, 8 to 29 cycles after it, and a
``MEM_WRITE`` 12 to 34 cycles after it. From 16 cycles on the hub has taken
the write before the pulse, so its bubble is in the pipeline, and at 12 and
14 cycles the pulse comes first and no bubble is sent (seen with a probe of
the hub's register, outside the bench).
Packets near a cut ``MEM_WRITE`` may be a cycle late behind its bubble, so
only their order and values are checked. The cut frame must get no answer,
and the frame whose first byte comes in the first ring cycle after the pulse
must be answered exactly. Afterwards ``SCRATCH``, stage 3's ``WINDOW[1]``
and the hub's ``MEM_WRITE`` must read back unchanged. After the 3-cycle
pulses no byte of the cut frame may come out of ``cfg_out``.

The 2- and 1-cycle pulses are below the minimum. The top's tail register
(``cfg_out``) takes the ring reset from the first register of the top's
reset pipeline, two cycles before the hub's node and ring output register
take it from their pin register, so the tail can pass on a byte that the hub
was still sending. At one cycle the stages' ring input registers are also
out of reset one cycle before the node of the stage before them is cleared,
so bytes of the cut frame pass from stage to stage as well. The bench
accepts, from the pulse until the next response, short frames that are runs
of bytes of the cut frame (see the points above), as long as they hold no
more bytes in total than the cut frame had put on the ring (its lead, at
most 7). It counts and reports them. Every later frame must be answered
exactly, and after each of the two sections every readable register of
every node is read back and must hold what the acknowledged writes left in
it. The current RTL gives:

=====  ===================  ====================  ===========
pulse  pulses with strays   stray frames          stray bytes
=====  ===================  ====================  ===========
2      19 of 61             19                    19
1      46 of 61             84                    101
=====  ===================  ====================  ===========

The checks were seen to fail on a copy of the bench that allows no stray
byte (``1 stray bytes came out after a ring pulse, more than the 0 that the
cut frame had put on the ring``), and on a copy of the RTL whose tail
register flips bit 0 of the ring byte in the three cycles after its reset
ends (``a fragment of 1 bytes (first 73) at edge 140920 is not part of the
frame that the ring pulse cut``, 0x72 being the first byte of the cut frame
for node 7).

A ring reset then cuts a ``MEM_WRITE`` while its bubble is being retried,
which tests the lapse of the configuration mark. Bank 0 of
stages 0, 1 and 2 is SHARED, and the windows of bank 0 in stages 1 and 2 are
set to 31. A writer reserves an entry X of stage 0, adds one to it in PHV
word 5, and sends that word back as its WRITE from stage 3. A packet of
another flow reserves bank 0 of stage 1 at the writer's index two slots ahead
of it, so the writer goes stale there with its slot empty and a HOLD marks X
waiting. With the window of 31 the writer's first replay is stale at stage 1
again, and a second blocker, two slots ahead of its second replay, keeps it
stale at stage 2 for two more passes. Its WRITE lands 140 cycles after it
entered.

The ``MEM_WRITE`` of X is cut by a 3-cycle ring pulse 18 ring cycles after
its first byte, just after the hub has taken it, and the packets are released
14 ring cycles after that byte, so they keep their place against the frames.
The bubble's first try leaves two cycles after the pulse and finds X
reserved, and the hub sends no further try (see the points above), so nothing
renews the mark on X. The frame after the pulse is a ``MEM_WRITE`` of the
spare action row, whose own bubble goes once the cut try has come back. X
keeps the writer's value. A reader of another flow reads X about 140 cycles
after the pulse, 17 cycles after the writer's WRITE landed and well after
the mark has lapsed, so the reader must leave after 30 cycles with the
writer's value, and ``MEM_WRITE`` must then read back as the spare row. The
part also passes with the cut 17 and 20 ring cycles after the first byte.
Against the RTL before the repair of the cut write, the bubble was retried
after the pulse until the next frame took it over, those tries renewed the
mark, and the reader was replayed (``packet 4557 left 57 cycles after it
entered, not the fixed 30``). Because the reader now comes after the lapse,
a mark that lapses early no longer shows here. The lapse-counter mutant under
"Mutants" is caught by the part with the cut try in stage 3 instead.

The bench build and the line-coverage build of the sign-off gave the same
result with ``+verilator+seed`` 1, 2, 3 and 7, and so did a build without
``--x-initial unique`` (seed 1). With the reader's present expectation only
the bench build was run again (seeds 1, 2, 3 and 7). The part once failed in
the coverage build alone, on every seed (``word 6 is 00d0000000007ab0,
expected 0000000000007001``). The ring driver computed the release point in a
variable declared with an initial value, which IEEE 1800 makes static and
sets once at time zero, so the coverage build released the packets of every
ring pulse at the cut frame's first byte. The writer then came 70 cycles
early, the bubble's third try found X free and wrote the ``MEM_DATA`` words,
and the reader saw them. The other build happened to evaluate the expression
at each pulse. The variable is now assigned in a statement, and so is the one
with which ``core_pulse`` waits for its frame, which had never waited.

Eight rounds then cut a ``MEM_WRITE`` of a SHARED counter that stale packets
keep waiting, and the next frame is a ``MEM_WRITE`` of a second counter of
the same bank. In each round the stage s (0 to 2), the banks and the cut's
place (18 to 23 ring cycles after the first byte) are drawn from a seed of
their own. Counter X of stage s is reserved there and written from stage s+1,
where a LOCAL entry holding 1 adds itself to the old value that stage s put
into PHV word 5. Flow Y reserves the entry of stage s+1's SHARED bank that X
reads there, with that bank's window at 31, so X goes stale in stage s+1 with
its slot empty and its HOLD keeps X waiting. Flows Z and Y2 do the same on
the second counter. 100 packets enter at line rate (X 10%, Y 60%, Z 12%, Y2
18%), and the ``MEM_WRITE`` of X starts after the first 30 with ``MEM_DATA``
holding V. A 3-cycle ring pulse cuts it, the ``MEM_WRITE`` of Z follows in
the first ring cycle after the pulse and must be answered ACK, and
``MEM_DATA`` then changes to the controller's next data. Once the segment is
drained, X and Z send two more packets each. Both writes are configuration
writes whose moment the bench finds from the outputs. Z's counter must take V
exactly once, before the acknowledge, and count on from it. X's counter takes
V once, before the next frame is answered, or never, and no other outcome
fits. With the seed of the case, the RTL before the repair went on retrying
the cut bubble after the pulse, and once the next frame had rewritten
``MEM_WRITE`` a try wrote Z's counter and answered that frame. The hub then
sent a second bubble for the same frame, and a try of it carried the
controller's new ``MEM_DATA`` word 0 with the old word 1:

.. code-block:: text

   BENCH FAIL cfg_reset: packet 4937 (output 3 of its flow) fits no moment of configuration write 7: with 2 ahead word 5 is 35a91ac57ec69d7a, expected 35a91ac59737ef70

That RTL failed two of six seeds tried (7001 and 7002), and the repaired RTL
passed all six. With the case's seed the repaired RTL did five of the cut
writes and dropped three.

A ring reset then cuts a ``MEM_WRITE`` whose one try is turned away in
stage 3. No HOLD ever targets stage 3, so the try is blocked there by a
reservation in the same stage. Bank 0 of stage 3 is SHARED with its window
at 31. A writer reserves an entry X there, puts the old value plus one into
PHV word 5 and writes it back from stage 3. The ``MEM_WRITE`` of X is cut
by a 3-cycle ring pulse 18 ring cycles after its first byte, and the
packets are released 14 ring cycles after that byte, so the writer reserves
X about 15 cycles before the try reaches stage 3. The try finds X reserved,
stage 3 marks X, and the hub sends no further try. The next frame is a
``MEM_WRITE`` of the spare action row, which marks nothing. A second try
would come one loop after the first, when the window no longer holds the
writer's reservation, and would write the ``MEM_DATA`` words into X, and a
try ahead of the writer would show in the writer's own output.

Two readers of other flows then read X in stage 3. The first reads it 47
cycles after the turned-away try. That is past the writer's window and WRITE
but inside the 64 cycles of the mark and outside 32, so the reader must be
stale there, be replayed and show the writer's value. The second reads X
about 120 cycles after the try, some 60 cycles after the mark has lapsed,
and must leave after 30 cycles with the writer's value. A probe of the hub's
bubble and of stage 3's mark outside the bench saw one try, turned away in
stage 3 and back with its retry bit set after the cut, and the mark cleared
64 cycles after it. A later probe of the mark alone saw the first reader's
lookup match it 47 cycles after the try had set it and 17 cycles before it
lapsed, and that reader left after 57 cycles. The part also passes with the
cut 16, 17 and 20 ring cycles after the first byte, where the first reader
also left after 57 cycles. With the cut at 21 or 22 the try comes ahead of
the writer, and the writer is replayed and fails its fixed latency. A mark
that lapses after 32 cycles lets the first reader through at its fixed
latency (see "Mutants"). A mark that never lapses keeps both readers stale,
and every replay of them too, because a configuration mark also stops a
replay at its resume stage. A copy of the RTL in which stage 3's mark is
cleared only by a placed try fails the part:

.. code-block:: text

   BENCH FAIL cfg_reset: 2 packets still missing 3000 cycles after the drain began

The run ends with a sweep of both resets against each other
(``reset_overlap``). Before each pair of pulses ``ACTION_SELECT`` of every
stage holds 17, ``TAG_HASH`` word 3 holds 0x12345678 and ``SCRATCH`` holds
0xdeadbeef, and all six are read back once the credits have returned. The
bench starts ``rst_n`` 0.2 to 0.8 cycles after the ``clk`` edge that K counts
from, which leaves at least 0.1 cycle to the edges of the open band at every
point:

===========  ============================  ============================
``rst_n``    power-on (K)                  resets alone (K)
===========  ============================  ============================
2 cycles     0, 2, 5, 8, 11, 12            16, 17, 20, 23, 27
15 cycles    0
20 cycles    -18, -17, -14, -11, -8        -24, -23, -22
===========  ============================  ============================

The RTL before the repair reset nothing at K = 0 and 2 and, with the
20-cycle ``rst_n``, at K = -18 and -17. It reset only the top's ``SCRATCH``
at K = 5 to 11 and at K = -14 to -8, and every register at K = 16 to 27,
where it must keep them.

These parts lengthen the run from 274 to 362 us of simulated time and by
about 3 s of wall time. The cut try in stage 3 adds 3 us, most of it for the
frames that set up its rows and entry, and less than 0.1 s. Its first reader
adds one packet and no simulated time.

config_writes
~~~~~~~~~~~~~

Writes under full traffic, each through ``MEM_WRITE``: an action row of stage
1 (ADD 1 becomes ADD 0x100), a LOCAL entry of stage 2 and a SHARED entry of
stage 0. The SHARED entry is kept reserved or held by bursts of its own flow,
so the write is likely to be retried. The bench finds the moment at which
each write landed among its flow's packets from the outputs, and the run
fails when no moment fits every output and the times of the frame. Then
frames to a stage, the hub and the top head are sent during a core reset.
They must be answered BUSY and change nothing, which three packets and the
reads of ``MEM_DATA[0]``, ``MEM_WRITE`` and the top's ``SCRATCH`` after the
reset show.
PHVs offered during that reset must never leave.

Two more writes reset a SHARED counter of stage 0 (reserve and remote write on
every packet) while its own flow is offered in every cycle. Each packet of the
flow reserves the entry again within W(0), so the flow runs as a stale train
of which one packet passes per loop, and the bubble is retried while the
entry stays reserved or held. The frame starts once 40 packets of the flow
have been sent, with 33 of them still inside. In the first part the flow
stops 20 packets later, background flows go on, and 8 more packets of the
flow follow, the first of which must see the write. In the second part the
flow runs on for 200 packets.

The bench reports the edges of the frame and of its acknowledge, and it
brackets the landing by the read edges of the last packet that saw the old
count and the first that saw the reset, taken on their last pass (output edge
less 24, plus 6 a stage). The ``write_landing`` step also fails when a packet
of the flow that entered more than 1,000 cycles after the frame began goes
ahead of the write. With the entry free the same write takes 183 cycles from
frame to acknowledge, and the 33 packets inside at the frame pass in about
920 cycles at one a loop, so a write that cannot starve meets this with room
to spare.
These checks come last in the run.

Against the RTL before the configuration mark (plan, "State consistency",
rule 9) the second part failed: the bubble came back once a loop in step with
the flow's replays and found the entry reserved on every try, and the write
landed only when the flow stopped entering long enough for its train to
drain (6,089 to 6,141 cycles after the frame, 4 packets of the flow that
entered more than 1,000 cycles after the frame ahead of it). With the mark,
the first blocked try marks the entry, the flow's next readers go stale
instead of reserving it, and the retry one loop later lands:

======================================  ==============  ==============
figure (cycles after the frame began)   flow stops      flow runs on
======================================  ==============  ==============
write lands                             85 to 164       85 to 173
acknowledge                             213             213
own packets ahead of the write          11              11
own packets ahead, entered after 1000   0               0
======================================  ==============  ==============

Before the landing checks, writes race short core reset pulses. For pulses of
exactly 3, 2 and 1 cycles, with the segment idle, the pulse is swept across
the register access of a write to stage 1's ``WINDOW[0]``: 20 trials one
cycle apart, 46 to 65 cycles after the frame's first byte. Each frame starts
at the same phase of ``clk`` (0.35 to 0.55 of the period after a rising
edge), so that its request crosses the synchronizers after the same number of
edges in every trial and the sweep meets every cycle of the access. Every
write must be answered ACK or BUSY and read back accordingly, and each sweep
must see both answers. The current RTL answers BUSY at 53 to 56 cycles
(3-cycle pulse), 54 to 56 (2) and 55 to 56 (1). Every written value differs
from the one that an earlier write may have left, so a BUSY write that was
done shows.

The run ends with a ``MEM_WRITE`` of an entry X of stage 0 that a stale
writer keeps waiting for its WRITE, with the writer and blockers of the last
part of ``cfg_reset``. The frame starts 64 slots before the writer. The
bubble's first try comes 30 cycles after the writer's reservation and finds X
reserved, the next three find it waiting, and the fifth, after the writer's
WRITE has landed 140 cycles after the writer entered, writes X. A try that
finds the entry reserved or waiting sends nothing (plan, "State
consistency", rule 9), so a packet of the writer's flow that enters after the
acknowledge must read the ``MEM_DATA`` word and not the writer's value. The
part also passes with the frame 48 and 80 slots before the writer, and if
the first try came before the reservation the writer's own output would
differ. It passes in the same builds and on the same seeds as the last part
of ``cfg_reset``.

local_interleave
~~~~~~~~~~~~~~~~

The run starts with a sweep of the key crossbars. Every entry is first set by
a packet (with the reset hashes, key v gives index v in every bank). Then
``KEY_SELECT`` of every stage is written 64 times, so that key byte k of
stage j selects PHV byte (s + 8k + 3j) mod 64 in setting s, and every key
byte meets every PHV byte once. Six packets with random PHVs follow each
setting. Their rows run random operations on both banks, write the old or
new value of each ALU into every PHV word 2 to 6, and update the entry, so
each output shows which entries its packet read.

Then three flows F, G and H with equal indexes in every bank, interleaved back to
back, with a neighbour flow one index away and one that shares a single
bank's index. Random ALU operations on LOCAL entries exercise the bypasses at
distances 1, 2 and 3 (the generator counts them, and fails if one is never
reached). The run passes when every output matches, so no update is lost.

The crossbar sweep cannot reach PHV bits that every case holds constant. Word
7 carries the serial, so bytes 58 and 59 are always 0 and bytes 60 to 63 hold
the run's signature, and the action bytes 8 to 11 never set bits 7:6. The
run therefore ends with the reset hashes back and every entry set again, and
packets that enter with random bits 63:16 in word 7 and random bits 7:6 in
the action bytes. Stage 3 clears bits 31:16 of word 7 again (an AND with a
word that every entry of its last bank holds), so the serial is intact when
the packet leaves. The key selects of all four stages take bytes 56 to 63 in
eight rotations and bytes 8 to 15 in eight more, with eight packets per
setting. Each bank read goes into a PHV word (stage 3's bank 0 folds its read
into word 2), so each output shows where its packet read.

remote_stale
~~~~~~~~~~~~

A writer fills its write slot at stage 1 and goes stale at stage 2. Its WRITE
must leave on this pass, and a remote-write bit at stage 3 on its replay
finds the reservation spent and must send nothing. Another flow's packet then
writes the entry after the writer's WRITE has landed, and a reader shows that
value. A second packet reserves at stage 0 and goes stale at stage 2 with its
slot empty, so a HOLD marks the entry. Its reader is stale until the replay's
WRITE lands. The run passes when every output matches and the flows keep
their order.

consistency
~~~~~~~~~~~

Directed cases at the edges of the state consistency rules:

* a read on the last edge of a window at stage 0 and at stage 3 is stale, and
  a read one edge later sees the new word;
* a packet that reserves X in bank 0 and reads a reserved Y in bank 1 of the
  same stage does not block itself;
* a packet stale at stage 3 is not overtaken by the next packets of its flow;
* several stale readers of one entry, one of which also reserves and writes
  it;
* two reserve bits and three remote-write bits in one packet (the first of
  each is taken, and the one at stage 1 finds the reservation spent);
* a packet that reserves X at stage 0 with no remote-write bit and goes
  stale at stage 3 sends a HOLD, and its replay, with nothing to write,
  clears the mark without writing. A reader inside the reservation and one
  after it but before the release are stale, and readers long after the
  release find X free and unchanged, and then see a new write;
* every bank of every stage SHARED, and each held table filled with exactly
  eight entries at once. For each entry a writer reserves it and writes it
  by the ring from its own stage, and two readers of other flows, one and two
  slots behind, go stale (a count of two). A third reader of another flow
  comes 27 slots after the writer, past every window and one slot ahead of
  the first reader's replay, so only the hold makes it stale. The readers'
  outputs show every ring WRITE to every stage and bank, stage 3 included.

After the full held tables, and again at the end, one packet for every index
reads it in every bank of every stage (all SHARED by then) and must leave
after 30 cycles, so no hold or mark may be left in any held table. Four more
parts follow between these checks:

* stage 3's windows set above the planned 4 edges, 5 to 12 in turn for each
  bank. A writer reserves an entry and writes it from stage 3, a reader of
  another flow exactly W slots later must be replayed, and in a second pair
  a reader W + 1 slots later must leave after 30 cycles and show the write.
  Only stage 3 can take a larger window without changing what a reader after
  the window reads, because its write lands within the planned 4 edges;
* seven entries of one held table, for both banks of stages 0 and 3, each
  held by two stale readers at once. For entry e a writer reserves at slot 4e
  and readers of two other flows read it at 4e + 1 and 4e + 3, so the first
  reader takes the lowest free entry and both count on it. Their replays come
  back at 4e + 28 and 4e + 30, and a fourth flow's reader at 4e + 29, one slot
  behind the first replay, still finds the entry held by the second reader
  and must be replayed;
* every bank of every stage with its window at 31, and for each bank a
  writer that sets an entry from its PHV, followed by a reader of another
  flow at every distance from 1 to 32 slots. Each distance up to 31 meets the writer's reservation in another
  position of the window's shift register, so the compare of every position
  in every bank sees a matching reader, which must be replayed. The reader
  32 slots behind must leave after 30 cycles and show the write;
* HOLDs that land while the held table of stage 0's bank 0 is full. Stage
  0's bank 1 leaves key byte 0 out of its hash, so that readers with one
  index there spread over bank 0, and the banks of stages 2 and 3 are LOCAL.
  A keeper reserves an entry h of bank 1, and eight readers of other flows
  (``HELD_ENTRIES``) in the slots after the holder read h and an entry of
  bank 0 of their own, so they go stale and fill the table until their
  replays. The holder enters two slots after the keeper, reserves an entry e
  of bank 0 and adds one to it. A blocker in the slot ahead has reserved e
  in stage 1, so the holder goes stale there with its slot empty, and its
  HOLD lands on the full table 32 edges after it entered. Its replay writes
  e from stage 3. A writer 38 slots after the holder adds one to e with a
  reservation and a remote write. It reads e while e is waiting, so it must
  be replayed, and a probe 42 slots later must read both additions. Then
  nine holders (``HELD_ENTRIES`` + 1) send HOLDs for nine entries while the
  table is full, each with its own writer 45 slots behind, and every counter
  is read after a drain. Stage 0's ``STATUS`` must be clear after the first
  case, because the readers fit the table, the writer counts only after they
  have left, and a mark is no count. After the second, bank 0 of stages 0 and
  1 must both report ``held_full``, because the nine writers and the nine
  holders are stale on nine entries at once there. Both bits are then
  cleared.

A probe of the windows outside the bench counted, over all twelve runs, the
positions (0 to 29) whose compare saw a live reservation of the index being
looked up. Before the part with windows at 31 it saw 105 of the 240 in the
eight banks, and positions 24, 25, 26 and 28 in none. With it, all 240. A window whose
position 26 never matches passed all twelve runs before that part and now
fails:

.. code-block:: text

   BENCH FAIL consistency: packet 2256 left after 30 cycles, so it was not replayed, but the case makes it stale

An RTL that drops a HOLD when the held table is full fails the last part.
The writer is not stale, and its WRITE lands after the holder's, so the
probe reads one addition (the second line with ``+keep_going``):

.. code-block:: text

   BENCH FAIL consistency: packet 7230 left after 30 cycles, so it was not replayed, but the case makes it stale
   BENCH FAIL consistency: packet 7231 at edge 81866: word 4 is 00000000000003e9, expected 00000000000003ea

With seven readers such an RTL passes the first case, because the HOLD finds
a free entry, so the part needs ``HELD_ENTRIES`` readers.

The generator cannot write ``consistency`` at ``SALU_COUNT`` 6: the part with
the full held tables was still searching for its keys after 32 minutes. The
part with the full table's HOLDs was generated alone at ``SALU_COUNT`` 6,
outside the bench's cases, and failed before the repair and passed after it.

The run passes when every output and latency class matches.

Mutants
-------

Every run passes against the current RTL. The draws below were made before the line-rate counter parts of
``config_writes``, the arrival wraps of ``replay_order``, the configuration
mark and the short resets were added. The sign-off mutant check
(``signoff run signoff/mau_top.toml --only bench,mutants``) draws 30 mutants
over all modules and 20 in control logic, and its last run caught 28 of the
30 (26 needed) and 19 of the 20 (14 needed). The register sweep, the key
crossbar sweep, the partner flows of ``flow_hold``, the guests of
``queue_threshold`` and the full held tables of ``consistency`` were added
for the survivors of earlier draws. Three mutants still survive:

=============================================  =================================
mutant                                         why no test catches it
=============================================  =================================
``mau_stage_ring``: stage 3's HOLD mark of     A HOLD is sent only for a
bank 0 stuck at 0                              reservation made in an earlier
                                               stage than the one in which its
                                               packet goes stale. No stage
                                               follows stage 3, so no HOLD that
                                               sets a mark ever targets it.
``mau_cfg_bridge``: ``pending`` stuck at 0 in  The register access of a frame is
the start of stage 0's register access         started again while the first one
                                               is pending. Every stage register
                                               access gives the same result when
                                               repeated, so the response and the
                                               registers are unchanged. Only a
                                               ``STATUS`` clear that meets a new
                                               status event in the same cycles
                                               would differ, and no run makes
                                               such an event.
``mau_hub_queue``: bit 10 of queue row 18's    ``queue_threshold`` reaches the
tag stuck at 0 in the replay order check       check with row 18 holding the only
                                               older packet of the head's flow,
                                               with tag bit 10 set (three
                                               replays of one train). Each of
                                               those replays goes stale again
                                               in the stages anyway, on the
                                               train's entry that the other
                                               train packets keep busy, so the
                                               order check decides nothing
                                               there. No run has a head replay
                                               that would pass the stages while
                                               an older packet of its flow
                                               waits in row 18.
=============================================  =================================

The rider rounds of ``queue_threshold``, added after these draws, now catch
the third (see "Draws of release 1.1" below).

The hub's own configuration (``signoff run signoff/mau_hub.toml --only
mutants``) draws its mutants from the hub's RTL alone and runs the same twelve
runs. The ``MEM_WRITE`` reads of ``cfg_reset`` and ``config_writes``, the
third part of ``flow_hold`` and the first retried bubbles of
``queue_threshold`` were added for the survivors of its first draw. The draw
of ``mau_top`` above was not repeated after them. The hub's last draw, on the
current RTL, caught 27 of 30 and 19 of 20 in control logic:

=============  =========  =========  =========  ======
hub draw       before     after      last run   needed
=============  =========  =========  =========  ======
all modules    22 of 30   27 of 30   27 of 30   26
control logic  19 of 20   20 of 20   19 of 20   14
=============  =========  =========  =========  ======

Its control survivor is caught by the last five rounds of
``queue_threshold``, which were added for it. We saw that on a copy of the
RTL with the mutation made by hand and on the draw's own mutated netlist
(``+signoff_mutant=102``), which both fail ``queue_threshold`` with the
message above. The copy passes the other eleven runs, and the unchanged RTL
passes all twelve. The draw has not been repeated since.

=============================================  ====================  ===========================================
mutant                                         caught by             what differs
=============================================  ====================  ===========================================
``mau_hub_bubble``: ``bubble_next`` stuck at   ``queue_threshold``   The queue no longer sees a bubble one cycle
0 (control draw)                                                     ahead, so it reads a row in the cycle
                                                                     before a retried bubble takes the link
                                                                     slot, while the head register holds a
                                                                     replay that cannot leave. The row
                                                                     overwrites that replay, which never
                                                                     leaves (packet 1715).
=============================================  ====================  ===========================================

Three hub mutants survive. Nothing that the specification defines at the
segment's ports or in its registers tells them apart from the design:

=============================================  =================================
mutant                                         why no test catches it
=============================================  =================================
``mau_clock_gate``: clock of the gate of       The gate opens on the falling
``TAG_HASH`` word 18 inverted                  edge, so a write of rows 36 and
                                               37 lands half a cycle early with
                                               the same value, and the intake
                                               uses the new rows one cycle
                                               sooner (seen in a simulation of
                                               the gate alone). The interface
                                               leaves the moment of a register
                                               write open between the frame
                                               and its acknowledge, so every
                                               output stays inside what the
                                               model allows.
``mau_hub_intake``: bit 77 of the partial tag  Bit 13 of every flow tag is
register inverted                              inverted, for every packet and
                                               every setting. Tags are only
                                               compared with other tags from
                                               the same intake, in the hub and
                                               in the stages' flow filters, and
                                               never reach the segment's ports
                                               or a register, so every match
                                               and every order decision stays
                                               the same. The sign-off proof
                                               cannot drop it, because the
                                               hub's ``link_o_side`` shows the
                                               tag.
``mau_hub_sent_stale``: reset value of         Entries 23 and 24 of the sent-
``sent_valid`` bit 23 is 1                     stale record read valid during a
                                               core reset and have shifted out
                                               two edges after its last edge.
                                               A new packet is taken with the
                                               first returned credit at the
                                               earliest and reaches the compare
                                               three edges after the reset, and
                                               the carry of a decision to the
                                               next packet counts only behind a
                                               valid packet, which there is not
                                               in those cycles. This holds for
                                               resets of any length. The
                                               sign-off proof finds a
                                               difference only in the stale bit
                                               of ``link_o_side`` in slots that
                                               are not valid, and stage 0 drops
                                               the sideband of such a slot.
=============================================  =================================

The stage's own configuration (``signoff run signoff/mau_stage.toml``, run
signoff_stage_05) draws its mutants from the stage's RTL alone. It caught 26
of 30 (26 needed) and 18 of 20 in control logic (14 needed). One of its six
survivors cannot change the design's behaviour: bit 216 of the action SRAM's
write data stuck at 0 (``mau_sram_64x256``). The stage reads only the ALU
slices of an action row, 40 bits each, so with ``SALU_COUNT`` at 2 bits 80
to 255 are written but never read (``action_row`` in ``mau_stage``, the only
reader of the SRAM's output). Four of the other five are caught by the parts
added for them, each shown on a copy of the RTL with the mutation made by hand,
and also on the draw's own mutated netlist (with its ``+signoff_mutant``
number) against the RTL of that draw, before the configuration mark. Every
other run gives the same result on each of them as on the RTL.

=============================================  ====================  ===========================================
mutant                                         caught by             what differs
=============================================  ====================  ===========================================
``mau_stage_window``: bit 1 of a constant      ``consistency``       The compare of position 5 becomes 7 <
inverted in the early-match compare of                               window, so with a window of 6 a reader 6
table 1                                                              slots behind its writer is not stale and
                                                                     leaves after 30 cycles (packet 1406).
``mau_stage_held``: the single-entry count     ``consistency``       Entry 1 of table 0 looks free in the cycle
compare of table 0 stuck at 1                                        after one of its stale readers is released,
                                                                     and a hold leaks out of the full held tables.
                                                                     The idle check after them finds a reader
                                                                     stale (packet 1047). On a clean table the
                                                                     late reader of the two-reader part is not
                                                                     stale instead.
``mau_stage_key_crossbar``: bit 58 of one      ``local_interleave``  Key bit 9 loses PHV bit 465 (byte 58, bit 1)
hash key column stuck at 0                                           when key byte 1 selects byte 58, so packets
                                                                     read other entries (packet 1027).
``mau_cfg_bridge``: ``reg_done`` stuck at 0    ``config_writes``     A register access that ends in the first
in the busy answer of the bridge                                     cycle of a core reset is answered BUSY
                                                                     although the register was written, which
                                                                     the read-back shows.
=============================================  ====================  ===========================================

The fifth cannot change the design's behaviour while no held entry counts
128 stale readers at once:

=============================================  =================================
mutant                                         why no test catches it
=============================================  =================================
``mau_stage_held``: ``entry_stored[1]`` of     With the term stuck, a pending
table 0 stuck at 0 in the pending-allocate     add to entry 1 takes the pending
logic (control draw)                           index even when the entry is
                                               already stored. A pending add
                                               goes either to an entry that
                                               matched the lookup, whose index
                                               equals the pending index, or to
                                               a free entry, whose count is 0 on
                                               the next edge, because
                                               ``entry_stored`` and
                                               ``entry_single`` are registered
                                               from the same ``count_next`` as
                                               the count. Both indices are then
                                               equal, and ``pending_allocate``
                                               has no other reader. This fails
                                               only when the 7-bit count wraps.
                                               An unbounded search on the held
                                               table alone (ABC ``pdr``) finds
                                               a difference after 128 increments
                                               of one index, and proves the two
                                               indices equal in 2 s while every
                                               count stays below 120. A count is
                                               the number of stale packets that
                                               hold the entry, and each of them
                                               is in the 27 loop registers, the
                                               queue (64) or its head register,
                                               so it stays below 93.
=============================================  =================================

The stage's draw was made again on the rebuilt stage (signoff_stage_06), with
the configuration mark and the bench of the short resets. It caught 28 of 30
and 18 of 20 in control logic. Bit 216 of the action SRAM's write data and
``entry_stored[1]`` survive again, for the reasons above. The two others are
in the configuration mark's logic. The last parts of ``cfg_reset`` and
``config_writes`` were added for them, and each was seen to fail on a copy of
the RTL with the mutation made by hand, while the unchanged RTL passes every
run, in the bench build and in the line-coverage build. The draw has not
been repeated, and its own mutated netlists were not run.

=============================================  ====================  ===========================================
mutant                                         caught by             what differs
=============================================  ====================  ===========================================
``mau_stage_config_mark``: bit 3 of the lapse  ``cfg_reset``         The count skips eight at each step whose
counter stuck at 0 in its decrement                                  result has bit 3 set, so a mark lapses 32
                                                                     cycles after its last renewal instead of
                                                                     64. A bubble is retried every 28 cycles,
                                                                     so only a mark that nothing renews shows
                                                                     it. In the part with the cut try in stage
                                                                     3 the first reader looks the marked entry
                                                                     up 47 cycles after the try, and it is not
                                                                     stale (``packet 5392 left after 30
                                                                     cycles, so it was not replayed, but the
                                                                     case makes it stale``).
``mau_stage_stale_decision``: ``~retry``       ``config_writes``,    A blocked try then also fills the bubble's
stuck at 1 in ``bubble_placed``                ``cfg_reset``         ring WRITE. The mark is unchanged, because
                                                                     a blocked try has priority there, but the
                                                                     early WRITE lands on the entry and clears
                                                                     its waiting mark, so the next try writes
                                                                     it before the stale writer's WRITE, which
                                                                     then overwrites the configuration data
                                                                     (``packet 4841 at edge 71017: word 6 is
                                                                     0000000000006001, expected
                                                                     5eed000000006ab0``). In ``cfg_reset`` the
                                                                     second try places the bubble and clears
                                                                     the mark before the next frame takes the
                                                                     bubble over, and the reader is not stale.
=============================================  ====================  ===========================================

Draws of release 1.1
~~~~~~~~~~~~~~~~~~~~

The sign-off runs of release_signoff_03 (commit bbf7645) drew again on every
level. Each survivor is one of those above, except a new one in the
configuration mark of the top's draw. The rider rounds of
``queue_threshold`` were then added for the survivor in queue row 18, and
the bench, gate-level and mutant checks were run again on every level on the
same build (bench_stage_15, bench_hub_15, bench_top_15). The top's draw is
the same, and it now catches that mutant in ``queue_threshold``, 29 of 30 and
18 of 20. The second rider pair of each round (commit cf007ed) was run the same
way (bench_stage_16, bench_hub_16, bench_top_16), with the same draws and
the same survivors on every level. The guest and rider rounds raised in commit 90ce9b7
were run the same way (bench_stage_17, bench_hub_17, bench_top_17), again
with the same draws and survivors, and so were the window positions of
``consistency`` (commit 0c5440c, bench_stage_18, bench_hub_18,
bench_top_18) and the reset reads and tag collisions (commit f93aa7b,
bench_stage_19, bench_hub_19, bench_top_19).

=========  ================  ==========  ==============  ====================================
level      run               all (26)    control (14)    survivors
=========  ================  ==========  ==============  ====================================
stage      signoff_stage_11  29 of 30    19 of 20        action SRAM bit 216,
                                                         ``entry_stored[1]``
hub        signoff_hub_13    27 of 30    20 of 20        the three hub mutants above
top        signoff_top_12    28 of 30    18 of 20        stage 3's HOLD mark, ``pending`` of
                                                         stage 0's bridge, queue row 18's
                                                         tag bit 10, stage 3's mark lapse
top        bench_top_15      29 of 30    18 of 20        as above but queue row 18
top        bench_top_16      29 of 30    18 of 20        as bench_top_15
top        bench_top_17      29 of 30    18 of 20        as bench_top_15
top        bench_top_18      29 of 30    18 of 20        as bench_top_15
top        bench_top_19      29 of 30    18 of 20        as bench_top_15
=========  ================  ==========  ==============  ====================================

=============================================  ====================  ===========================================
mutant                                         caught by             what differs
=============================================  ====================  ===========================================
``mau_stage_config_mark``: ``remaining == 0``  ``cfg_reset``         Stage 3's mark is cleared only by a placed
stuck at 0 in the clear of stage 3's mark,                           try. In the part with the cut try in stage
so the mark never lapses                                             3 a reservation turns the write's one try
                                                                     away there and the hub sends no other, so
                                                                     the mark stands. Both readers of the entry
                                                                     are then stale on every pass and never
                                                                     leave (``2 packets still missing 3000
                                                                     cycles after the drain began``).
=============================================  ====================  ===========================================

This mutant survived because a bubble turned away in stage 3 was always
tried again and placed one or two loops later, which cleared the mark. That
no longer holds, because the hub sends no try of a ``MEM_WRITE`` after a ring
reset has cut it (interface, "Reset pulses"), so a try turned away just
before the cut leaves a mark that nothing renews or clears. The part of
``cfg_reset`` with the cut try in stage 3 was added for it. It fails on a
copy of the RTL with the mutation made by hand in stage 3's instance alone,
and the unchanged RTL passes every run. The same mutation made by hand in
every stage fails ``cfg_reset`` earlier, in the part with the retried
``MEM_WRITE`` (``1 packets still missing 3000 cycles after the drain
began``), because stage 0's entry there is kept waiting by a
HOLD for several loops, so its bubble is cut while it is still turned away.
With ``+keep_going`` that copy fails the new part as well. The draw has not
been repeated, and its own mutated netlist was not run.

The ``pending`` survivor of stage 0's bridge repeats the access on the next
two edges, until the acknowledge rises, so a ``STATUS`` clear acts as if it
landed up to two edges later. That differs only for a status event between
the first and the last of those edges, and the interface leaves the edge on
which a register write lands open until its response (interface,
"Configuration ring"), so either result is allowed there.

A second draw
~~~~~~~~~~~~~

The sign-off command draws the same mutants as long as the code they come
from is unchanged, so the draws above say little about the rest of the
design. We ran the top's configuration once with ``--seed 2``
(bench_top_seed2, on the build of release_signoff_03 with the bench of
commit ae60efc). It caught 23 of the 30 (26 needed, so this draw fails) and
17 of the 20 (14 needed). This draw is not the sign-off's, and its misses
are listed here as a weakness of the bench. After the reset reads and the tag
collisions (commit f93aa7b) the same draw (bench_top_seed2b) caught 24 of 30
and 17 of 20, so it still fails.

=============================================  =================================
survivor                                       status
=============================================  =================================
1: ``mau_stage_ring``, stage 1's target of     open, not traced
bank 0 ignores the word's bank
2: ``mau_hub_queue``, a row of the head's      open; it can differ only for a
flow counts as older at distance 0             row that holds the head's own
                                               arrival number, which was not
                                               shown to be impossible
11: ``mau_stage_config_mark``, stage 0's       open, not traced
mark compare of bank 1 sees index bit 5 at 1
17: ``mau_hub_key``, bit 0 of key byte 5's     open; the tag collisions of
select at 0 in one byte compare                ``flow_hold`` rotate the selects
                                               over word 0 and still pass it,
                                               so the compare is for a PHV byte
                                               outside word 0 (not identified)
20: ``mau_stage_hash``, one AND bit of stage   open, not traced
1's bank 1 hash stuck at 1
27: ``mau_cfg_word``, reset value of the       caught by the reset reads of
hub's hash row 21, bit 26                      ``cfg_reset``
29: ``mau_hub_hash``, one XOR of the tag       no output can show it: the
hash inverted                                  inversion moves every tag by
                                               the same bit, tags never reach
                                               the ports, and every compare of
                                               tags is between tags from the
                                               same hash, so every match is
                                               kept
104: ``mau_cfg_bridge``, the hub bridge's      open, not traced
busy answer ignores ``reg_done``
105, 108: ``mau_cfg_node``, the condition of   open, not traced
the response code inverted in stage 3 and in
the hub
=============================================  =================================

On the repaired RTL (commit 4f09e9a) with the bench of commit 44a5125, the
same seed draws from changed code, so the numbers move by one after the
second survivor (bench_top_seed2c). That draw caught 25 of 30, with one
more proved equivalent (83.3%, 85% needed, so it still fails), and 18 of
the 20. Its survivors are 1, 2, 12 and 18 (1, 2, 11 and 17 above), 30 (one
XOR of the hub's tag hash inverted, as 29 above) and the control pair 105
and 108 (as above). Survivor 20 and the bridge's 104 of the earlier draw
were not among them; whether they were drawn again was not traced.

Survivors 1 and 20 change which entry a bank write or read reaches in a
bank that the idle reads of ``consistency`` cover, but those reads put
nothing into the PHV. We tried to send each read into a PHV word, and the
reference model stopped because it does not know the word of every entry
(only programmed or written entries are known). Programming all 1,024
entries would take 1,024 more configuration frames, so this was left open.

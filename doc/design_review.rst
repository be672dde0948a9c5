Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case, was checked against the plan, and the plan was fixed
without easing a requirement. A second set of cases (R11 to R15) was raised
later from the plan and the requirements, and a third (R16) by a directed
bench run after RTL freeze. R17 to R22 come from a review of the straight-hop
floorplan (run top_channels_02) by a reviewer who was given only the
requirements and the plan with the change; that change is not adopted. R23
to R26 come from a review of the power-on decision, the waiting flags and
the cut ``MEM_WRITE`` (commits ee02a08, 3c7e53a and 4f09e9a), again by a reviewer
given only the requirements, the plan and the interface with those changes.
The same review asked for seven missing rules (the hold mask of an uncounted
read, the width of a count, which stale packets take one, configuration
marks after a core reset, when a clearing HOLD is sent, the partitions' reset
budgets and the exit time of a core reset), which the plan and the
interface now give. Bench runs are named by their
``+test=`` argument; the status of each run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A LOCAL write lands three edges after its read. With flows F, G, H, F
       interleaved, the packet three slots behind reads the old word while
       the two bypasses hold other flows' results, and a counter goes 10, 11,
       11.
     - serious
     - Three bypasses matched on bank and index: result register into c4,
       write-data register into c4, write-data register into the c3 operand
       register.
     - pipeline model; bench ``local_interleave``
   * - R2
     - Replays waited for idle slots that line-rate traffic never leaves, so
       one stale packet waited behind 33 others and its hold made more
       readers stale.
     - serious
     - A queued replay takes the next slot. The new packet waits in an input
       buffer as deep as the credit count, and its credit returns when it
       leaves the buffer.
     - bench ``stale_return`` (saturated input)
   * - R3
     - Stale returns and held new arrivals of one flow both enqueued in one
       cycle into single-port SRAMs that take one PHV per cycle.
     - serious
     - A held new packet enters the pipeline already stale and returns through
       the single stale input behind its flow.
     - message model; bench ``flow_hold``
   * - R4
     - The queue reserve left out the parser's outstanding credits and the
       hub's input path: 34 queued, 30 stale and 3 credited is 67 entries
       for 64, and a lost stale packet leaves a hold that never ends.
     - serious
     - Credits are withheld while the free entries are fewer than the packets
       that can still reach the stale input, the input buffer and the
       outstanding credits. A sticky overflow flag.
     - message model; bench ``queue_threshold``
   * - R5
     - Configuration writes found no free port on the action SRAM or on a
       SHARED bank under traffic, and a key change while a packet was stale
       left its hold in place.
     - serious
     - Writes ride a bubble opened by one withheld credit. The stale packet
       carries the entry it holds and releases it on replay. Key, hash,
       window and bank-mode changes only while drained.
     - message model; bench ``config_writes``
   * - R6
     - A packet that filled its write slot at S1 and went stale at S2 sent
       neither WRITE nor HOLD, and sending it on the replay would overwrite a
       later update.
     - serious
     - A slot filled before the packet went stale is sent as a WRITE on this
       pass and cleared. A HOLD is sent only with the slot still empty.
     - pipeline model; bench ``remote_stale``
   * - R7
     - With both ring ports registered in every stage the ring write took 8
       edges, and a replay read S0's bank on the same edge as the write.
     - serious
     - Only ``ring_i`` is registered. The count is 5, and a replay reads the
       bank on a later edge than the write (plan, "Stale return latency").
     - bench ``ring_write``, ``stale_return`` and the replay-order assertion
   * - R8
     - A hold set at the end of c4 was not seen by the next packet's c3
       lookup, so the packet one slot behind a stale one could pass it.
     - minor
     - Reservations and holds are set at the end of c3.
     - pipeline model; bench ``consistency``
   * - R9
     - The top's content adds up to about 2,500 cells, not 12,000, so the
       segment comes to about 116,500 cells.
     - minor
     - Every level is counted at the first synthesis and ``SALU_COUNT`` is
       set to come nearest the planned total. Nothing is added to reach a
       size.
     - first synthesis, ``runs/``
   * - R10
     - The right corridor needs about 700 vertical wires, and a 12 um channel
       has 578 usable tracks.
     - minor
     - The S2 to S3 and ring runs use M7 over the edges of S2 and S3.
     - global route of the top
   * - R11
     - A packet reserves free X in bank 0 and reads reserved Y in bank 1 of
       the same stage. The reservation of X was set before the stale
       decision, so the packet held X against its own WRITE and circulated
       forever.
     - serious
     - The lookups of all banks are combined in c3, and no reservation is set
       in a stage where the packet is stale.
     - pipeline model; bench ``consistency``
   * - R12
     - A later packet of the same flow, one slot behind a packet that went
       stale at S1 but reading another entry, passed it and left first.
       Packets sent already stale could be overtaken the same way.
     - serious
     - Each stage keeps the flow tags of stale packets for one loop time and
       marks later packets with a matching tag stale. The hub also matches
       the tags that it sent already stale within one loop time.
     - message model; bench ``consistency``, ``flow_hold``
   * - R13
     - A core reset alone returned six more credits to a parser that still
       held six, so twelve PHVs could meet a six-entry buffer.
     - serious
     - The interface states that the parser clears its credits on the same
       reset and sends only on credits returned after it.
     - bench ``core_reset``
   * - R14
     - A configuration write to a SHARED entry reserved nothing, so a reader
       one slot behind overwrote it, and a configuration WRITE could end
       another packet's hold.
     - serious
     - The bubble reserves the entry at its stage. If the entry is reserved
       or held, it sends nothing and the hub sends another bubble.
     - message model; bench ``config_writes``
   * - R15
     - The reservation window ended one edge before the ring write landed,
       so a reader on the write edge read the old word and was not stale.
     - serious
     - W(j) runs from the read edge to the bank-write edge inclusive
       (25, 18, 11 and 4), and a HOLD's mark is visible from the next read.
     - pipeline model; bench ``consistency``
   * - R16
     - A counter reset on a SHARED entry while the entry's own flow arrives
       every cycle. Each packet of the flow reserves the entry again within
       W(0), the bubble comes back once a loop in step with the flow's
       replays and finds it reserved on every try (224 tries), so the write
       waits until the flow stops, against rule 9's "cannot starve".
     - serious
     - A blocked bubble marks the entry for 64 cycles, renewed on each try.
       Readers of a marked entry go stale instead of reserving it, and the
       retry one loop later lands. Stale readers' counts no longer stop a
       bubble.
     - bench ``config_writes`` (line-rate parts)
   * - R17
     - Straight hops: the stage's second pin sets need 1,372 muxes and 726
       more port buffers. The stage has 0.2 points of utilization and 0.64 um
       of outline width to spare, so even at the smallest cell it comes to
       52.5% or widens by 1.46 um and the box to 143,870 um2.
     - serious
     - Open; the change is not adopted. A second shape of the same port
       adds no cells, but the router joins a net to only one shape of a
       port, so the flow would have to draw 2,098 joins across the stage,
       about 88% of the free M5 at its bottom edge (estimate). Not adopted
       either.
     - top_channels_02, top_channels_03
   * - R18
     - Straight hops: S2's bottom pin set (726 pins) lands on the stage's
       36 um left channel and under the action SRAM, and at least 260 of its
       nets must climb through that channel, which routed clean only at
       36 um. S0's bottom set takes 75% of the bottom edge's M5 tracks over
       a bank. The stage was never placed or routed with the sets.
     - serious
     - Open. Floorplan and route the stage with both sets, keep them off the
       SRAM band and the left channel, and redo the outline arithmetic.
     - none yet
   * - R19
     - Straight hops: "every hop keeps one cycle" and +3.9 ps rest on a top
       route with unchanged timing views, so no mux, new pin or 160 to 220 um
       run inside a stage was timed.
     - minor
     - Open. New partition views with the sets, then flat timing.
     - none yet
   * - R20
     - Straight hops: the 2,098 new ports have no budgets, and moving the
       corner channel's 75 ps into the stage's side ``ft_i`` leaves S3's path
       to ``out_phv`` 70 ps short flat while each partition meets its own.
     - minor
     - Open. Budget each pin set separately (``ft_i`` side stays at 200).
     - none yet
   * - R21
     - Straight hops: the configuration ring's S2 to S3 hop loses the
       corridor and must run down the 3.6 um band beside S2, which also
       holds ties for 726 of S2's inputs.
     - minor
     - Open. Plan that route and keep ``cfg_i`` and ``cfg_o`` budgets.
     - none yet
   * - R22
     - Straight hops: unused output sets switching on every stage drive about
       111 pF of wire to nowhere, about 11 to 14 mW (estimate), outside the
       IR figures.
     - minor
     - Open. Gate each second output set with the stage decode.
     - none yet
   * - R23
     - rst_n low for cycles 0 to 9 and cfg_rst_n driven low at cycle 8 is a
       power-on, but the partitions left core reset at cycle 13, before the
       top could see the ring reset through its first register and the
       synchronizer. The hub would either reset again after returning
       credits, leaving the parser with extra credits, or have its tag
       configuration reset under a packet.
     - serious
     - The top holds the partitions in core reset until the decision for
       every core reset is known, 9 edges after rst_n rises, and after a
       power-on until the configuration registers are reset (11 edges).
     - bench ``cfg_reset`` (power-on sweep); ``core_reset``
   * - R24
     - A core reset that drops the bubble of a MEM_WRITE after it has
       written the action SRAM has no stated outcome: BUSY says that
       nothing was done, and a MEM_WRITE after a cut one waits for a try
       that the core reset dropped.
     - serious
     - Stated: the frame is answered BUSY, the write may have landed, and
       the controller sends it again; the wait for a cut try also ends at a
       core reset. BUSY's row says so.
     - bench ``core_reset`` (raced and retried ``MEM_WRITE`` parts)
   * - R25
     - Rule 5 called a waiting mark a hold and said that holds do not make a
       replay at its resume stage stale, so a replay could reserve an entry
       whose WRITE is on its way and overwrite it.
     - minor
     - Wording: only stale readers' counts are ignored at the resume
       stage; waiting and configuration marks make the replay stale.
     - bench ``consistency``
   * - R26
     - With ``held_full`` set, two stale readers of one entry whose counts
       were not recorded do not keep it held until the last has replayed, as
       the interface's table of meeting requests said.
     - minor
     - The table's row names that exception.
     - none (wording)

Assent-MAU interface specification
==================================

This document gives what is seen at the segment's ports, at the partitions'
ports and in the registers reachable over the configuration ring. Field
layouts are those of ``rtl/mau_pkg.sv``. Bit 0 is the least significant bit.
PHV byte k is ``data[8k+7:8k]`` and PHV word w is ``data[64w+63:64w]``.

Top ports (``mau_top``)
-----------------------

=====================  ===  ====  ==============================================
port                   dir  bits  function
=====================  ===  ====  ==============================================
``clk``                in   1     core clock, 1.0 GHz
``cfg_clk``            in   1     configuration ring clock, 200 MHz, asynchronous
``rst_n``              in   1     core reset, active low, synchronous to ``clk``
``cfg_rst_n``          in   1     ring reset, active low, synchronous to
                                  ``cfg_clk``
``in_phv_valid``       in   1     a PHV is transferred in this cycle
``in_phv_data``        in   512   PHV from the parser
``in_credit``          out  1     one credit returned in this cycle
``out_phv_valid``      out  1     a PHV leaves in this cycle
``out_phv_data``       out  512   PHV to the next segment
``cfg_in_valid``       in   1     ring byte valid (``cfg_clk``)
``cfg_in_data``        in   8     ring byte
``cfg_out_valid``      out  1     ring byte valid (``cfg_clk``)
``cfg_out_data``       out  8     ring byte
``scan_en``            in   1     scan shift enable (shift mode only)
``scan_in``            in   157   scan chain inputs
``scan_out``           out  157   scan chain outputs
=====================  ===  ====  ==============================================

PHV input and credits
~~~~~~~~~~~~~~~~~~~~~

The parser may send a PHV in a cycle in which it holds a credit, and it
spends one credit per PHV. Out of reset the parser holds no credit. After a
core reset ends, the hub returns C = 6 credits, one per cycle, on
``in_credit``; from then on each PHV returns its credit when it leaves the
hub's input buffer. The parser clears its count whenever ``rst_n`` is low. A
PHV sent without a credit, or while ``rst_n`` is low, is dropped. The hub
withholds credits while the stale queue needs its reserve (plan, "State
consistency", rule 8) and for each configuration bubble.

Reset pulses
~~~~~~~~~~~~

``rst_n`` must stay low for at least 2 ``clk`` cycles and ``cfg_rst_n`` for
at least 3 ``cfg_clk`` cycles. Each partition takes its resets through a
register at its pin, one edge after the registers in the top that feed it,
and the configuration ring's tail register in the top is released two edges
before the hub's ring output register is cleared. A shorter pulse lets a
receiving register leave reset while its sender still holds a packet or a
ring byte. A 1-cycle ``rst_n`` pulse still holds the partitions in reset for
the full time, so no packet in flight leaves after it, and credits, the queue
and the configuration behave as after a longer pulse. After a 1- or
2-cycle ``cfg_rst_n`` pulse, fragments of a frame that was on the ring may
come out of ``cfg_out`` as short frames. Pulses of the minimum length and
longer behave as the plan's "Clocks, resets and modes" says, with an access
in the first cycle after the pulse.

The two resets give a power-on, which also returns the configuration registers
of every node to their reset values, when they are low together at the ports
for at least 2 ``clk`` cycles. Each reset is driven from rising edges of its
own clock, within its input delay, and counts as low from the edge that drives
it low to the edge that drives it high. A reset that begins at least 1 ``clk``
cycle after the other has ended acts alone and keeps every node's
configuration registers. With a shorter overlap or gap either can happen,
because ``cfg_rst_n`` crosses into ``clk`` through a synchronizer. The top
takes this decision once for every node, and it holds the partitions in core
reset until the decision is known and, after a power-on, until their
configuration registers are reset. The partitions therefore leave a core reset
9 ``clk`` edges after ``rst_n`` rises, and a power-on 11 edges after ``rst_n``
rises, also while ``cfg_rst_n`` is still low. The hub returns its credits
after that.

A configuration reset cuts a ``MEM_WRITE`` that the hub has taken and not
answered. The hub sends no further try of it once its node has seen the
reset, and the frame gets no answer. A try that is already on its way may
still land, whole and with the cut frame's address and data, so the cut
write is either done or not done at all. A ``MEM_WRITE`` frame after the
reset waits until that try has come back, or a core reset has dropped it,
then sends its own bubble and is answered once its own write has landed. A
controller that needs the cut write done sends it again.

A core reset drops the bubble of a ``MEM_WRITE`` that the hub has taken and
not answered, and the frame is answered BUSY. A try that passed its target
stage before the reset acted may still have written the entry, so after such
a BUSY the controller sends the write again.

PHV output
~~~~~~~~~~

Every PHV that is not stale leaves on ``out_phv_*`` in one cycle, with no
back pressure. A PHV that waits neither in the input buffer nor in the stale
queue leaves a fixed 30 cycles after it entered: ``in_phv_valid`` sampled at
edge t gives ``out_phv_valid`` high in the cycle after edge t + 30. Packets of one
flow (equal flow tag) leave in the order in which they arrived. Packets of
different flows can be reordered by replays. Configuration bubbles never
leave.

Partition ports
---------------

Every partition port is registered within a few microns of its pin, except
the feedthroughs (``ft_*``), which are repeated combinational paths. The
sideband ``*_side`` has the layout of ``phv_side_t`` (133 bits).

``mau_stage``
~~~~~~~~~~~~~

================  ===  ====  =====  ============================================
port              dir  bits  edge   function
================  ===  ====  =====  ============================================
``clk``           in   1     left   core clock
``cfg_clk``       in   1     left   ring clock
``rst_n``         in   1     left   core reset, registered at the pin
``cfg_rst_n``     in   1     left   ring reset, registered at the pin
``config_rst_n``  in   1     left   power-on decision of the top, registered
                                    at the pin
``stage_id``      in   2     left   strap: stage number 0 to 3
``phv_i_valid``   in   1     left   forward PHV in
``phv_i_side``    in   133   left
``phv_i_data``    in   512   left
``phv_o_valid``   out  1     right  forward PHV out
``phv_o_side``    out  133   right
``phv_o_data``    out  512   right
``ring_i_word``   in   80    right  ring word from the next stage
``ring_o_word``   out  80    left   ring word to the previous stage
``ft_i_valid``    in   1     right  feedthrough in
``ft_i_side``     in   133   right
``ft_i_data``     in   512   right
``ft_o_valid``    out  1     left   feedthrough out, combinational from ``ft_i``
``ft_o_side``     out  133   left
``ft_o_data``     out  512   left
``cfg_i_valid``   in   1     left   configuration ring in
``cfg_i_data``    in   8     left
``cfg_o_valid``   out  1     right  configuration ring out
``cfg_o_data``    out  8     right
``scan_en``       in   1     left
``scan_in``       in   28    left   chains 0 to 26 on ``clk``, 27 on ``cfg_clk``
``scan_out``      out  28    right
================  ===  ====  =====  ============================================

``mau_hub``
~~~~~~~~~~~

=================  ===  ====  ======  ==========================================
port               dir  bits  edge    function
=================  ===  ====  ======  ==========================================
``clk``            in   1     top     core clock
``cfg_clk``        in   1     top     ring clock
``rst_n``          in   1     top     core reset
``cfg_rst_n``      in   1     top     ring reset
``config_rst_n``   in   1     top     power-on decision of the top
``in_valid``       in   1     left    PHV from the parser (top port)
``in_data``        in   512   left
``in_credit``      out  1     left    credit to the parser (top port)
``stale_i_valid``  in   1     right   every packet leaving stage 3
``stale_i_side``   in   133   right
``stale_i_data``   in   512   right
``link_o_valid``   out  1     top     entry link to stage 0
``link_o_side``    out  133   top
``link_o_data``    out  512   top
``out_o_valid``    out  1     right   leaving packets, through stage 3's
``out_o_data``     out  512   right   feedthrough to ``out_phv_*``
``cfg_i_valid``    in   1     right   configuration ring in
``cfg_i_data``     in   8     right
``cfg_o_valid``    out  1     top     configuration ring out
``cfg_o_data``     out  8     top
``scan_en``        in   1     top
``scan_in``        in   41    top     chains 0 to 39 on ``clk``, 40 on ``cfg_clk``
``scan_out``       out  41    top
=================  ===  ====  ======  ==========================================

Connections in the top
~~~~~~~~~~~~~~~~~~~~~~

=======================================  ======================================
from                                     to
=======================================  ======================================
``in_phv_*``, ``in_credit``              hub ``in_*``, ``in_credit``
hub ``link_o_*``                         S0 ``ft_i_*``
S0 ``ft_o_*``                            entry station register (top)
entry station                            S0 ``phv_i_*``
S0, S1, S2 ``phv_o_*``                   S1, S2, S3 ``phv_i_*``
S3 ``phv_o_*``                           hub ``stale_i_*``
hub ``out_o_*``                          S3 ``ft_i_valid``, ``ft_i_data``
                                         (side tied to 0)
S3 ``ft_o_valid``, ``ft_o_data``         ``out_phv_valid``, ``out_phv_data``
S3, S2, S1 ``ring_o_word``               S2, S1, S0 ``ring_i_word``
S0 ``ring_o_word``                       unconnected; S3 ``ring_i_word`` is 0
``cfg_in_*``                             top head node, then S0, S1, S2, S3,
                                         hub, top tail register, ``cfg_out_*``
``rst_n``, ``cfg_rst_n``                 two-register pipeline in the top, then
                                         every partition
``rst_n`` and ``cfg_rst_n`` through a    top head node, and through a register
synchronizer (power-on decision)         per partition every ``config_rst_n``
=======================================  ======================================

S1 and S2 have their feedthrough inputs tied to 0. Every partition's scan
chains go straight to the top's ``scan_in`` and ``scan_out`` ports, in the
order S0, S1, S2, S3, hub, top.

Ring word
---------

=========  ========  =====================================================
bits       field     meaning
=========  ========  =====================================================
79         valid
78         kind      0 WRITE, 1 HOLD
77:76      stage     target stage
75:73      bank      target bank (0 to ``SALU_COUNT`` - 1)
72:66      index     entry
65:2       data      64-bit state word; for HOLD, bit 2 (data bit 0)
                     sets or clears the mark
1          parity    even parity of bits 78:66
0          parity    even parity of bits 65:2
=========  ========  =====================================================

A HOLD with data bit 0 set marks the entry waiting for its write; a HOLD
with data bit 0 clear removes that mark without writing (plan, "State
consistency", rule 4). It frees the entry on the edge it lands, so a read on
that edge finds the entry free. All other data bits of a HOLD are 0.

A word with bad parity is dropped by its target stage and sets that stage's
sticky ``ring_parity`` status bit.

PHV sideband
------------

==============  ====  =======================================================
field           bits  meaning
==============  ====  =======================================================
``bubble``      1     configuration bubble, PHV data holds the write
``stale``       1     the packet is stale
``replay``      1     the packet comes from the stale queue
``resume``      2     stage at which a replay is processed again
``flow_tag``    16    flow tag computed by the hub
``arrival``     12    arrival number of a new packet, kept through replays
``hold_mask``   6     banks whose entries the packet holds at its resume
                      stage (bit b for bank b), set only where its count
                      was recorded
``resv_valid``  1     the packet holds a reservation
``resv_stage``  2
``resv_bank``   3
``resv_index``  7
``resv_held``   1     a HOLD was sent for the reservation
``slot``        80    write slot, ring word layout
==============  ====  =======================================================

``resv_valid`` low with ``resv_held`` high marks a spent reservation: its
WRITE has been sent, and the packet takes no new reservation and sends no
further WRITE on this pass or a replay. A queued packet keeps its flow tag,
arrival number, resume stage, hold and reservation fields, and the hub
replays it with ``replay`` high and an empty slot. ``stale`` is low, unless
the replay would overtake an older packet of its flow (plan, "State
consistency", rule 7): it then goes out with ``stale`` high, passes every
stage unchanged and comes back behind that packet.

Action instructions
-------------------

Each stage's action SRAM holds 64 rows of 256 bits. The action index is bits
5:0 of the PHV byte selected by ``ACTION_SELECT``. ALU b uses bits
``40b+39:40b`` of the row. Bits 255:240 are reserved and read as zero.

======  ==================  ===================================================
bits    field               meaning
======  ==================  ===================================================
0       enable              the ALU reads its bank and executes
4:1     opcode              0 READ, 1 ADD, 2 SUB, 3 SET, 4 MAX, 5 MIN, 6 AND,
                            7 OR, 8 XOR; other codes act as READ
5       operand_immediate   operand is the immediate, else a PHV word
8:6     operand_word        PHV word of the operand
24:9    immediate           16-bit immediate, zero-extended
25      update              write the new value to a LOCAL bank
26      phv_write           write a value into the PHV
29:27   phv_word            PHV word written
30      phv_source_new      write the new value, else the old one
31      reserve             reserving read of a SHARED bank
32      remote_write        put the new value in the write slot
39:33   zero
======  ==================  ===================================================

The old value is the bank word after the bypasses. The new value is
``old op operand``: ADD and SUB wrap modulo 2^64 (SUB is old minus operand),
SET gives the operand, MAX and MIN compare unsigned. When two ALUs write the
same PHV word, the higher-numbered ALU wins. ``update`` is ignored on a
SHARED bank and ``reserve`` on a LOCAL bank.

Hashes
~~~~~~

The flow key is eight PHV bytes: key byte k (key bits 8k+7:8k) is the PHV
byte named by ``KEY_SELECT`` field k. Bank b's index is the H3 hash of the
key: the XOR of the rows ``HASH[b][i]`` (7 bits) for every key bit i that is
1. The hub computes the 16-bit flow tag the same way from its own key select
and a 64 x 16 matrix.

Configuration ring
------------------

The ring carries 7-byte frames on ``cfg_clk``, with ``valid`` high on each
byte and the bytes of a frame on consecutive cycles. Only one request may be
outstanding: the controller sends the next request after the response to the
previous one has come out of ``cfg_out``.

====  ===========================================
byte  content
====  ===========================================
0     node (bits 7:4), op (bits 3:0)
1     address bits 15:8
2     address bits 7:0
3-6   data bits 31:24 down to 7:0
====  ===========================================

Nodes 0 to 3 are the stages (by ``stage_id``), 4 the hub and 5 the top head.
Every node, the top head included, answers BUSY while the core reset is in
effect.
Each node passes every byte that is not a request for itself after a fixed
delay of a few cycles. It takes a request addressed to it off the ring and later sends a
response frame with its own node number, the same address and the op below.
A request for a node that does not exist comes back unchanged. A frame whose
op is neither WRITE nor READ is passed on unchanged by every node.

=====  ========  ==============================================================
op     name      meaning
=====  ========  ==============================================================
0x1    WRITE     request: write the data to the address
0x2    READ      request: read the address
0x8    ACK       response: the write is done
0x9    DATA      response: read data in bytes 3 to 6
0xA    BUSY      response: the node's core is in reset, nothing was done
                 (except by a ``MEM_WRITE`` that the reset cut, see "Reset
                 pulses")
0xB    ERROR     response: no register at this address, nothing was done
=====  ========  ==============================================================

ACK, BUSY and ERROR carry 0 in bytes 3 to 6. A write to ``ID`` is
acknowledged and changes nothing.

A register write lands on one ``clk`` edge after the request's last byte and
before its response leaves the node, and the interface does not fix which
edge. A status event that falls in that span may therefore be kept or
cleared by a write-1-to-clear of its bit.

Stage registers (nodes 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ==================  =====  =====================================
address       name                reset  content
============  ==================  =====  =====================================
0x0000        ``ID``              RO     0x5A00 0000 + stage_id
0x0001        ``STATUS``          RW1C   bits 5:0 ``held_full`` per bank (a
                                         stale read found no room for its
                                         count), bit 8 ``ring_parity``
0x0002        ``BANK_MODE``       0      bit b: bank b is SHARED
0x0003        ``ACTION_SELECT``   8      bits 5:0: PHV byte of the action index
0x0004        ``KEY_SELECT_LO``   see    key bytes 0 to 3, 6 bits each at
                                         bits 5:0, 13:8, 21:16, 29:24
0x0005        ``KEY_SELECT_HI``   see    key bytes 4 to 7
0x0010 + b    ``WINDOW[b]``       W(j)   bits 4:0: window of bank b
0x0100 +      ``HASH[b]``         fold   16 words per bank, four 7-bit rows
16b + w                                  per word at bits 6:0, 14:8, 22:16,
                                         30:24 for key bits 4w to 4w+3
============  ==================  =====  =====================================

Key select k resets to PHV byte k. Hash row i of every bank resets to
``1 << (i mod 7)``. ``WINDOW[b]`` resets to W(stage_id) from the plan.
``WINDOW[b]`` and ``HASH[b]`` exist for b below ``SALU_COUNT``, and the other
addresses of their ranges answer ERROR.

Hub registers (node 4)
~~~~~~~~~~~~~~~~~~~~~~

============  ==================  =====  =====================================
address       name                reset  content
============  ==================  =====  =====================================
0x0000        ``ID``              RO     0x5A00 0004
0x0001        ``STATUS``          RW1C   bit 0 ``overflow`` (sticky);
                                         bits 14:8 queue count (RO)
0x0004        ``TAG_SELECT_LO``   see    tag key bytes 0 to 3, as in a stage
0x0005        ``TAG_SELECT_HI``   see    tag key bytes 4 to 7
0x0100 + w    ``TAG_HASH``        fold   32 words, two 16-bit rows per word
                                         at bits 15:0 and 31:16 for key bits
                                         2w and 2w+1
0x0200 + w    ``MEM_DATA[w]``     0      w = 0 to 7: write data bits
                                         32w+31:32w
0x0210        ``MEM_WRITE``       0      write starts a memory write: bits
                                         6:0 address, 9:8 stage, 12:10 bank,
                                         bit 16 to a bank (else action SRAM)
============  ==================  =====  =====================================

Tag select k resets to PHV byte k and tag hash row i to ``1 << (i mod 16)``.
The ACK for ``MEM_WRITE`` comes after the write has landed. A bank write
takes ``MEM_DATA[0]`` and ``MEM_DATA[1]`` as its 64-bit word. An action SRAM
write takes address bits 5:0. A bank write whose bank is ``SALU_COUNT`` or
more writes nothing. Both are acknowledged.

A write to a SHARED entry that its flow keeps reserving waits for the
reservations already on the entry (at most W(j) cycles) and for the replays
of the stale packets that hold it. The first blocked try marks the entry, so
later readers go stale instead of reserving it (plan, "State consistency",
rule 9). The replays depend on the queue ahead of them, so no bound is
derived for every traffic. The bound that the bench holds is 1,000 cycles:
no packet of the entry's flow that enters more than 1,000 cycles after the
``MEM_WRITE`` frame began may go ahead of the write. With the flow at line
rate the write landed 85 to 173 cycles after its frame began and was
acknowledged after 213 (bench run ``config_writes``).

Top registers (node 5)
~~~~~~~~~~~~~~~~~~~~~~

============  ==============  =====  ==========================================
address       name            reset  content
============  ==============  =====  ==========================================
0x0000        ``ID``          RO     0x5A00 0005
0x0001        ``SCRATCH``     0      32-bit read-write register
============  ==============  =====  ==========================================

Configuration bubble
~~~~~~~~~~~~~~~~~~~~

A bubble is a slot with ``phv_*_valid`` high and ``bubble`` set. Its PHV data
holds the write: payload in bits 255:0 (a bank word in bits 63:0) and the
header ``bubble_header_t`` in bits 271:256 (to_bank, stage, bank, address,
retry).

Where requests meet
-------------------

==================================================  =============================
case                                                outcome
==================================================  =============================
LOCAL read and write of one index on one edge       the read returns the old word;
                                                    the packet's c3 operand takes
                                                    the write-data bypass
Packets one, two and three slots behind a LOCAL     each sees the write through
update of the same bank and index                   its bypass (plan, "Stage
                                                    pipeline"); the youngest wins
Ring write and read of one SHARED entry on one      the read returns the old word
edge                                                and is inside the window, so
                                                    the packet is stale
Reserving read at the window's last live edge       the reader is stale; a read
                                                    one edge later sees the new
                                                    word or the HOLD's mark
Several stale packets on one entry                  held until the last of them
                                                    has replayed past the stage,
                                                    except those whose count
                                                    found the held table full
Two reserve bits in one packet                      the first (lowest stage, then
                                                    lowest bank) is taken
Two remote-write bits in one packet                 the first is taken
Two ALUs writing one PHV word                       the higher-numbered ALU wins
Enqueue and dequeue on the hub's single-port        the enqueue wins; a dequeue
SRAMs in one cycle                                  waits for a free cycle; the
                                                    head register and the empty-
                                                    queue path keep the replay
                                                    at one per cycle
Configuration write to an action SRAM under         done in the bubble's c3, no
traffic                                             packet reads that cycle
Configuration write to a LOCAL bank under traffic   done in the bubble's c5; the
                                                    bypasses carry it
Configuration write to a SHARED bank under          retried while the entry is
traffic                                             reserved or waiting for a
                                                    write, and the entry is
                                                    marked so that its readers
                                                    go stale until the retry
                                                    reserves it; then written by
                                                    the ring
Configuration frame to a node whose core is in      BUSY, nothing done
reset
Replay and new packet for the same slot             the replay goes first
Bubble, replay and new packet for the same slot     the bubble goes first, then
                                                    the replay
==================================================  =============================

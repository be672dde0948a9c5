Port budgets
============

Each partition is timed on its own, with the neighbours and the top's wires
replaced by an input or output delay at every pin. Every partition port is
registered within a few microns of its pin, except the feedthroughs
(``ft_*``) and the stage's ``ring_o``, which its ring register drives from
the stage's far edge. A budget is therefore the share of the cycle that the
neighbour's pin register, the top's wire and the neighbour's input stage
take. The partitions' SDC files use exactly the figures below. The
segment's own boundary budgets, which the top's SDC sets, are in the
document "Integration notes".

How the budgets are applied
---------------------------

Every delay counts from ``at_mean_arrival`` of its clock, a procedure of the
sign-off tool's SDC library. It returns ``-clock clk`` (or ``cfg_clk``) with
``-reference_pin`` set to the level's own register whose clock arrival lies
nearest the mean arrival of all its registers, at every corner, so a budget
is measured from the partition's average clock edge rather than from the
clock pin. Both modes share the data budgets. Only the scan ports change
between ``func`` and ``shift``.

Common to every group:

* The clock uncertainty is 30 ps for setup and 10 ps for hold, on both
  clocks.
* Cells are derated by 5% (early 0.95, late 1.05), and the SRAMs, whose
  views are typical-only, by 10%.
* A BUFx4 drives every input and every output sees 4 fF. The timing views
  are written without the driver, because the top drives the pins itself.
* ``scan_en`` is held by case analysis (0 in ``func``, 1 in ``shift``) and
  has no budget.
* The minimum delay is 20 ps on inputs that come from another partition's
  pin register or the top's reset registers, and 0 ps on inputs that come
  from the segment's boundary (the parser's PHV into the hub and every
  ``scan_in``). Output minimums are 0 ps.

The 20 ps minimum follows from the plan, "Clocking": a pin register and its
buffer change a partition pin about 33 ps after their clock edge at FF. The
0 ps minimum is the segment's own, because the parser and the tester launch
from the boundary, and OpenSTA removes no common-path pessimism between the
reference register and the capturing one (plan, "Port budgets").

Where the figures come from
---------------------------

The plan, "Port budgets", builds every figure from a few parts:

==========================================  ========  ===========================
part                                        ps        note
==========================================  ========  ===========================
neighbour's pin register to its pin (R)     125       75 clock to output of the
                                                      scan flop and 40 of port
                                                      buffer make 115, and the
                                                      plan counts 125
plain channel of 12 um or less              5
right corridor, S2 to S3, one repeater      50
corner channel, hub to S0                   75
receiving side: input buffer, wire, setup   65
inside a stage's feedthrough                220       what ``ft_i`` and ``ft_o``
                                                      leave of the cycle
==========================================  ========  ===========================

The feedthrough figure is what remains of the 1,000 ps cycle once both
feedthrough budgets and the setup uncertainty are taken:
1000 - 200 - 550 - 30 = 220 ps. The four stages share one layout, so each
side takes its worse case: the corner channel at S0's ``ft_i`` and the
segment's 500 ps output budget at S3's ``ft_o``.

Budget table
------------

Delays in ps, given as max / min. The last column gives the group's worst
setup slack at SS and worst hold slack at FF in ``func``, over every
instance of the partition (named for the stage), from the flat timing of
the release build (flat_timing_09, table ``runs/port_slack_09.txt``). Groups
that the top ties are left out of the worst. Every group meets its timing.
The hub's ``scan_in`` missed setup by 12.9 ps in release 1.0
(``runs/port_slack_08.txt``) and has +66.3 ps now.

.. list-table::
   :header-rows: 1
   :widths: 10 22 7 11 11 24 15

   * - level
     - port group
     - clock
     - func
     - shift
     - derivation
     - flat slack in func, setup at SS / hold at FF (port_slack_09)
   * - stage
     - in: ``phv_i_valid``, ``phv_i_side[*]``, ``phv_i_data[*]``
     - clk
     - 180 / 20
     - 180 / 20
     - R + corridor = 175, rounded up
     - +389.3 (S3) / +19.8 (S1)
   * - stage
     - out: ``phv_o_valid``, ``phv_o_side[*]``, ``phv_o_data[*]``
     - clk
     - 120 / 0
     - 120 / 0
     - corridor + receiving side = 115, rounded up
     - +389.3 (S2) / +19.8 (S0)
   * - stage
     - in: ``ring_i_word[*]``
     - clk
     - 300 / 20
     - 300 / 20
     - the next stage's ring register stands at its far edge, so the word
       crosses that stage (about 300 ps with repeaters)
     - +194.1 (S2) / +129.3 (S1)
   * - stage
     - out: ``ring_o_word[*]``
     - clk
     - 120 / 0
     - 120 / 0
     - as ``phv_o``
     - +194.1 (S3) / +129.3 (S2)
   * - stage
     - in: ``ft_i_valid``, ``ft_i_side[*]``, ``ft_i_data[*]``
     - clk
     - 200 / 20
     - 200 / 20
     - hub's link register (R) + corner channel = 200
     - +96.6 (S3) / +61.6 (S0)
   * - stage
     - out: ``ft_o_valid``, ``ft_o_side[*]``, ``ft_o_data[*]``
     - clk
     - 550 / 0
     - 550 / 0
     - segment's 500 at ``out_phv`` + 50 of top port buffer and wire
     - +96.6 (S3) / +61.6 (S0)
   * - stage
     - in: ``rst_n``, ``stage_id[*]``
     - clk
     - 300 / 20
     - 300 / 20
     - the top's reset register and its feed, up to 300 um (``stage_id`` is
       tied in the top)
     - +359.8 (S3) / +37.7 (S2)
   * - stage
     - in: ``scan_in[0:26]``
     - clk
     - 450 / 0
     - 2500 / 0
     - func: the top's 400 + 50 of port buffer and wire. Shift: tester's 2000
       + 500 of top wire
     - +56.1 (S0) / +10.6 (S3)
   * - stage
     - out: ``scan_out[0:26]``
     - clk
     - 300 / 0
     - 2500 / 0
     - shift: tester's 2000 + 500 of top wire
     - +139.6 (S2) / +49.9 (S0)
   * - stage
     - in: ``cfg_i_valid``, ``cfg_i_data[*]``
     - cfg_clk
     - 180 / 20
     - 180 / 20
     - R + corridor, as ``phv_i``
     - +4433.2 (S3) / +56.7 (S0)
   * - stage
     - out: ``cfg_o_valid``, ``cfg_o_data[*]``
     - cfg_clk
     - 120 / 0
     - 120 / 0
     - as ``phv_o``
     - +4433.2 (S2) / +59.1 (S1)
   * - stage
     - in: ``cfg_rst_n``
     - cfg_clk
     - 300 / 20
     - 300 / 20
     - as ``rst_n``
     - +3736.9 (S3) / +105.0 (S0)
   * - stage
     - in: ``scan_in[27]``
     - cfg_clk
     - 300 / 0
     - 2500 / 0
     - func: no derivation in the plan. Shift: as the ``clk`` chains
     - +2352.4 (S0) / +53.2 (S1)
   * - stage
     - out: ``scan_out[27]``
     - cfg_clk
     - 300 / 0
     - 2500 / 0
     - as ``scan_out[0:26]``
     - +2396.5 (S3) / +104.5 (S1)
   * - hub
     - in: ``in_valid``, ``in_data[*]``
     - clk
     - 450 / 0
     - 450 / 0
     - the segment's 400 + 50 of top port buffer and wire
     - +133.7 / +7.9
   * - hub
     - out: ``in_credit``
     - clk
     - 500 / 0
     - 500 / 0
     - the segment's 450 + 50
     - +52.9 / +208.9
   * - hub
     - in: ``stale_i_valid``, ``stale_i_side[*]``, ``stale_i_data[*]``
     - clk
     - 130 / 20
     - 130 / 20
     - S3's pin register (R) + plain channel
     - +448.5 / +56.7
   * - hub
     - out: ``link_o_valid``, ``link_o_side[*]``, ``link_o_data[*]``
     - clk
     - 330 / 0
     - 330 / 0
     - corner channel 75 + S0's feedthrough 220 + the entry station's wire
       and setup 35
     - +207.8 / +61.6
   * - hub
     - out: ``out_o_valid``, ``out_o_data[*]``
     - clk
     - 775 / 0
     - 775 / 0
     - channel 5 + S3's feedthrough 220 + top port buffer and wire 50 + the
       segment's 500
     - +96.6 / +99.0
   * - hub
     - in: ``rst_n``
     - clk
     - 300 / 20
     - 300 / 20
     - as the stage's ``rst_n`` (not in the plan's table)
     - +496.8 / +67.1
   * - hub
     - in: ``scan_in[0:39]``
     - clk
     - 500 / 0
     - 2500 / 0
     - func: the top's 400 + 100, because the ports lie up to 250 um away.
       Shift: as the stage
     - +66.3 / +60.3
   * - hub
     - out: ``scan_out[0:39]``
     - clk
     - 300 / 0
     - 2500 / 0
     - as the stage
     - +128.0 / +94.1
   * - hub
     - in: ``cfg_i_valid``, ``cfg_i_data[*]``
     - cfg_clk
     - 130 / 20
     - 130 / 20
     - S3's pin register (R) + plain channel
     - +4480.5 / +81.4
   * - hub
     - out: ``cfg_o_valid``, ``cfg_o_data[*]``
     - cfg_clk
     - 120 / 0
     - 120 / 0
     - as the stage's ``cfg_o``
     - +4547.1 / +52.7
   * - hub
     - in: ``cfg_rst_n``
     - cfg_clk
     - 300 / 20
     - 300 / 20
     - as the stage's (not in the plan's table)
     - +3962.5 / +455.5
   * - hub
     - in: ``scan_in[40]``
     - cfg_clk
     - 300 / 0
     - 2500 / 0
     - as the stage's ``scan_in[27]``
     - +2413.5 / +82.7
   * - hub
     - out: ``scan_out[40]``
     - cfg_clk
     - 300 / 0
     - 2500 / 0
     - as the stage's ``scan_out[27]``
     - +2406.8 / +149.4

Slack of every group
--------------------

``make port-slack`` runs ``scripts/port_slack.sh`` after ``make flat-timing``.
It loads the flat timing's own session (the netlists that sign-off exports,
the parasitics that the flat timing joined and the top's SDC) once per mode
and corner, and writes one row per port group and instance to
``build/own_checks/port_slack/port_slack.txt``. A row gives the worst setup
and hold slack with its corner and bit and, for the worst setup bit in
``func``, the time from the sending side's last pin to the receiving side's
first pin, how much of it is wire, and how many of the top's cells stand on
it. Where the top ties a group or leaves it open (``ring_i`` of S3, for
example), the row says so. The script fails with ``CHECK FAIL`` if a group
matches no port, if a partition port belongs to no group or to two, or if a
slack cannot be read. A group that the top connects but no check times is
written as ``untimed`` in the table, and the script fails on it too.
The table is committed with the record of the flat timing run that it was
made from. ``runs/port_slack_09.txt`` comes from flat_timing_09 of the
release build, and every group is timed there.

Where the figures disagree
--------------------------

* The neighbour's pin register is counted at 125 ps, but its two parts add
  up to 115 ps. Every input budget built on it carries those 10 ps as
  margin.
* The shift-mode scan budgets of the partitions (2500 ps) assume 2000 ps for
  the tester, while the top's shift SDC gives the tester 4000 ps (40% of the
  10 ns period). The partitions' scan paths are a few hundred ps long, so the
  difference costs nothing at 100 MHz, but the figures do not follow from
  each other.
* The ``cfg_clk`` scan chain of each partition is taken at 300 ps in
  ``func``, and the top gives its ``cfg_clk`` scan ports 2250 ps of a 5 ns
  period. The plan gives the 300 ps without a derivation.
* ``ring_i`` assumes the word crosses the sending stage in about 300 ps, but
  the sender's ``ring_o`` budget (120 ps) lets that crossing take up to
  850 ps. Only flat timing holds the two together.
* The plan's table has no row for the hub's ``rst_n`` and ``cfg_rst_n``. The
  SDC gives them the stage's 300 / 20 ps.

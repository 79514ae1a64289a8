Held registers on run R15
=========================

R15's final netlist has 15,117 flops, all ``SDFHx1_ASAP7_75t_L``, and 1,226
of them (8.1%) sit behind the eight clock gates of the RTL. We looked for the
registers among the rest that keep their value under a load enable that the
RTL already has, measured how often those enables are high on the
sign-off's workload, and estimated at TT what a clock gate on each group
would save. No gate was inserted and no flow stage ran, so every saving
below is an estimate on R15's database.

How it ran
----------

* ``make held-registers`` at commit dfe1008, on a build folder that holds
  symbolic links to R15's final netlist and database, its SS parasitics of
  the functional mode, its technology folder, and the sign-off's
  per-instance power table and activity folder. It took 6 min 13 s from an
  empty output folder, and 3 min 51 s with the Verilator objects of an
  earlier run kept, at three threads for the Verilator build and one
  elsewhere, beside a sign-off run.
* ``make held-registers-fault`` then passed. The activity check failed on
  counts with one skid entry's toggles doubled (``FAIL activity_check:
  register toggles differ by 33.20%``), and the hold check failed on counts
  with one change of that entry while its enable was low.
* ``rtl/`` and ``tb/`` at dfe1008 equal R15's source (commit 914649a).
* The scripts come from an earlier measurement of R15 made outside the
  repository. At commit 9833f8f, which keeps that measurement's rules for
  tied enable candidates and for the configuration gate's slack, the
  target's seven tables equal that measurement's in all 2,360 cells
  compared. Commit
  dfe1008 changes both rules (see Enable timing at SS). Six groups'
  enable estimates change, and no figure of the savings or the chosen set
  does.

Method
------

* Registers. Yosys reads the RTL with ``read_slang`` at two rate banks, and
  ``opt_dff`` states each register's enable and synchronous reset. Every
  netlist flop is matched to an RTL register by name (none is left over).
* Groups. ``scripts/held_registers/groups.tsv`` lists the registers of one
  instance that load under one enable, with that enable written in the
  instance's signals. An array whose entries load under their own decode is
  one group with its entries. A reset that has priority over the enable is
  ORed into it, since it must load the register while the gate is closed.
* Counts. A counter module written from the group table is built with the
  bench by Verilator, with the options, plusargs and seed of the sign-off's
  activity run. At each edge it counts the enable, changes, bit toggles and
  enable transitions, per group and per entry.
* Hold check. No register of a group may change after an edge at which its
  enable was low. A check row gives the skid buffer's entries each other's
  decode, and must show such changes.
* Activity check. Our bit toggles against the sum of the sign-off's toggles
  at each flop's ``QN`` (within 1% for every group over 1,000 toggles), the
  clock periods (within one), and the enable share of the eight gates
  against the sign-off's ``ENA`` duty (within 0.001).
* Saving at most: each flop's CLK internal power (1.125 uW on ``core_clk``
  from the kit's TT Liberty at 20 ps slew) plus its share of its leaf
  buffer's power in R15's table by pin capacitance, times the share of
  cycles with the enable low. The low figure credits only the switching
  part of the leaf share. The cost is the gate's CLK pin, its internal power
  closed and open, and its enable transitions with any new enable cell.
  Figures on ``cfg_clk`` are halved.
* Enable timing. OpenROAD times the final database at SS with the
  functional SDC. The latest net that the group's D-pin drivers share is
  taken as its enable, and its arrival is compared with the earliest
  required time at the existing gates' ``ENA`` pins, 1,112.6 ps, plus
  1,111 ps on ``cfg_clk``.

Checks
------

==========================================  =====================================  ======
Check                                       R15                                    Result
==========================================  =====================================  ======
Netlist flops with an RTL register          15,117 of 15,117                       pass
Changes with the enable low, 219 entries    none                                   pass
Changes with the enable low, check row      18,513 in each of its 2 entries        pass
Run length, sign-off and ours               41,760.874 ns and 41,760.874 ns        pass
``core_clk`` periods, ``cfg_clk`` periods   37,588 and 18,794, ours one edge more  pass
Worst toggle difference over 1,000 toggles  0.04%                                  pass
``ENA`` share of the eight gates            within 0.00002 of the ``ENA`` duty     pass
==========================================  =====================================  ======

Our counters skip the first edge, and registers without reset start from
other random values in the RTL than in the netlist. The remaining toggle
differences come from those.

Result
------

9,314 flops in 59 groups (94 group instances) hold under an RTL enable
behind no gate. 2,048 of them are the scheduler's per-QP flags. The
standard cells draw 46.466 mW at TT on the workload. Gating all 33 groups
with a positive net saving would leave 38.243 mW (39.983 mW on the low
figure).

The chosen set takes every group of 16 flops or more with a positive net
saving, each instance kept only where its estimated gate slack at SS is
100 ps or more: 25 groups and 44 gates. Net is in uW, the standard-cell
power left with the group and all above it gated in mW.

=========================  ==============  =====  ====  ======  ========  ======  =========
Group                      Gates           Flops  ICGs  Net     Net, low  Left    Left, low
=========================  ==============  =====  ====  ======  ========  ======  =========
``event_ack_entries``      per instance    896    4     1577.6  1253.0    44.888  45.213
``builder_skid``           per entry       1154   2     1020.8  810.9     43.867  44.402
``merge_fifo``             per instance    544    1     958.4   755.5     42.909  43.646
``regs_configuration``     one for all     1008   1     912.5   718.1     41.996  42.928
``builder_queue``          per instance    264    1     460.4   361.3     41.536  42.567
``tracker_forward``        per instance    260    4     350.5   269.4     41.185  42.297
``rate_forward``           per macro pair  260    2     348.7   272.0     40.837  42.025
``state_rate_word``        per instance    128    1     226.2   179.5     40.610  41.846
``event_ack_out``          per instance    128    4     221.7   174.3     40.389  41.672
``tracker_send_fifo``      per instance    112    4     189.9   149.9     40.199  41.522
``rate_gap``               per instance    98     2     169.7   135.1     40.029  41.387
``rate_send_buffer``       per instance    96     2     166.1   130.4     39.863  41.256
``event_cnp_pointer``      per instance    92     2     165.6   129.6     39.697  41.127
``reciprocal_divide``      per instance    92     2     160.7   127.6     39.537  40.999
``state_track_word``       per instance    64     1     111.0   88.2      39.426  40.911
``parser_first_beat``      per instance    55     1     93.4    74.5      39.332  40.836
``reciprocal_start``       per instance    46     1     78.5    63.1      39.254  40.773
``rate_init_gap``          per instance    44     2     74.6    59.1      39.179  40.714
``merge_packet``           per instance    35     1     60.1    47.1      39.119  40.667
``parser_event``           per instance    35     1     59.1    46.9      39.060  40.620
``regs_read_data``         per instance    44     1     39.1    30.7      39.021  40.589
``reciprocal_result``      per instance    22     1     36.5    29.3      38.985  40.560
``regs_write_channel``     per instance    36     1     35.9    27.3      38.949  40.533
``regs_address_channels``  per instance    28     1     26.9    20.2      38.922  40.513
``regs_time_load``         per instance    27     1     24.7    19.2      38.897  40.493
=========================  ==============  =====  ====  ======  ========  ======  =========

The set saves 7.568 mW at most and leaves 38.897 mW of standard-cell power.
On the low figure it saves 5.973 mW and leaves 40.493 mW. ``rate_forward``
holds rate bank 0's two macro pairs only, and ``reciprocal_start`` and
``reciprocal_result`` rate bank 0 only. ``regs_configuration`` is the 18
configuration word registers (MAC and IP addresses, QPN bases, RKEY,
address base, DCQCN, rate and retry words, QP_ACTIVE and the small words)
under one gate opened by any register write or ``reset_regs``.

Left out:

* Enable late at SS (under 100 ps): rate bank 1's macro pairs (37.6 and
  61.3 ps), rate bank 1's reciprocal start and result (59.3 and 74.3 ps) and
  the scheduler's grant pointer (41.4 ps, on ``grant_valid``), 578.2 uW at
  most together.
* Under 16 flops: ``state_qp``, ``state_control``, ``control_state`` (the
  reset sequencer), ``parser_control``, ``regs_channel_flags``,
  ``reciprocal_busy`` and ``timebase_load``, 75.2 uW at most together.
* Net saving negative, because the enable is high on nearly every cycle:
  the beat and final stages with their valid flags (1,042 flops, loaded
  every cycle with ``tx_axis_tready`` high), the ICRC state, the frame
  flags, the rate banks' and trackers' control registers, and the event
  queue's pointers and CNP output registers.
* Not ranked: the scheduler's 2,048 per-QP flags have one enable a bit. A
  gate per 16 QPs, opened by the OR of their bit enables, would be open in
  2.54% of cycles and save a net 3.51 mW at most, but needs new logic on the
  grant tree's outputs.
* Not measured: the configuration copies loaded on every edge from
  ``rtg_regs`` (``config_q`` of each rate bank and the other units' copies)
  have no enable in the RTL, so they are not in the group table.

Enable timing at SS
-------------------

The eight existing gates sit high in the ``core_clk`` tree, where the edge
arrives early, so their ``ENA`` pins must settle by 1,112.6 to 1,204.9 ps.
Their own enables have 140.6 to 507.5 ps to spare. The lowest estimates among the
held groups (ps):

=====================  ======================================  =============  ==============  ==========
Group                  Instance                                Worst D slack  Enable arrival  Gate slack
=====================  ======================================  =============  ==============  ==========
``event_cnp_out``      event_queue.rate_bank[0]                130.8          1142.7          -30.1
``event_cnp_out``      event_queue.rate_bank[1]                180.4          1105.7          6.9
``rate_forward``       rate_banks[1].rate_bank.g_pair[0].high  102.3          1075.0          37.6
``scheduler_pointer``  scheduler                               76.7           1071.2          41.4
``reciprocal_start``   rate_banks[1].rate_bank.reciprocal      160.4          1053.3          59.3
``rate_forward``       rate_banks[1].rate_bank.g_pair[1].high  66.6           1051.3          61.3
``reciprocal_result``  rate_banks[1].rate_bank.reciprocal      138.0          1038.3          74.3
``reciprocal_start``   rate_banks[0].rate_bank.reciprocal      166.3          980.7           131.9
``reciprocal_result``  rate_banks[0].rate_bank.reciprocal      196.4          973.0           139.6
``event_ack_entries``  event_queue.track_bank[1]               219.4          941.6           171.0
=====================  ======================================  =============  ==============  ==========

Where the D-pin drivers of a group tie on several shared nets, which is
the case for an array's entry decodes, commit dfe1008 takes the latest of
all tied nets, and 9833f8f took the first three met in netlist order. The
estimate of the ACK queue entries falls from 199.8 to 171.0 ps, that of
``control_state`` from 640.3 to 441.1 ps, rate bank 1's send buffer from
440.1 to 434.0 ps, ``state_qp`` from 381.8 to 379.6 ps, and the small words
and QP_ACTIVE by 79.6 and 101.6 ps. The
configuration gate now takes the timing of the write enable that opens it
(1,318 ps), where 9833f8f took four of its registers' decodes (1,300 to
1,454 ps). Each of these stays above 100 ps, so the chosen set is the same.

Hazards
-------

* Scan. The wrapper's test enable is ``scan_en``, so a new gate is
  transparent in shift. Our final report's ``shift`` timing leaves the
  registers behind a gate untimed, and each new gate adds its flops to that
  set. The scan order is set before the clock tree and gated branches arrive
  early, so shift hold at FF will need buffers where a chain passes between
  gated and ungated flops.
* Port registers. The skid entries are the TX output registers, and
  ``regs_read_data``, ``regs_write_channel`` and ``regs_address_channels``
  hold the AXI4-Lite registers. The sign-off's ``clocks`` check holds port
  registers near the mean insertion delay (*Clocking*, section Clock trees).
* ``cfg_clk``. The configuration gate moves part of the ``cfg_clk`` tree,
  which is balanced to ``core_clk`` within 15 ps at SS.
* ``rate_forward``. The pair read enable also drives the macro read
  enables.
* Reset. Where the RTL gives a reset priority, its reset branch register is
  ORed into the gate's enable. Registers without reset keep stale data
  through a reset, as they do now.
* The reset four-state check, equivalence and the mutant draw see the new
  enables, and must run again with the gates in.

Weaknesses and open points
--------------------------

* Every saving is an estimate on R15's tree. The leaf share per flop is
  R15's, and a tree rebuilt with 44 more gates will differ. Only a flow run
  with the gates and the sign-off's power table on it settles where the
  result falls between the saving at most and the low figure.
* The buffers between a new gate and its leaves are not charged. They cost
  most where the gate is open often: the skid entries (49%) and the
  forwarding registers (25% to 26%).
* Sink capacitances on leaf nets: ``clock_tree.py`` counts the 375
  inverters and the lockup latch on flop leaf nets at 0.6 fF, where the
  Liberty gives 1.24 to 3.96 fF for the inverters. A probe with the Liberty
  values gives 7.475 mW at most for the chosen set (38.991 mW left, 40.535
  on the low figure). The script is unchanged.
* The gate's closed power (0.34 uW) and its GCLK figure (1.16 uW) are
  taken from R15's own gates, and stay R15's on another build.
* The enable timing is an estimate. It assumes a new gate sits as high in
  the tree as R15's, and it leaves out the wire from the enable's driver to
  the gate and any OR of entry decodes.
* The hold check covers the workload run only. The other eleven bench runs,
  the overload and incast runs in particular, were not run with the
  counters, and the ACK queue entries were never enabled on the workload.
* Synthesis maps entries 1 to 6 of the packet builder's grant queue without
  an enable (``netlist_registers.txt`` lists 7 such registers). The RTL
  holds them all, and the group keeps them.
* The count of 6,227 bits in 81 groups of 16 bits or more (*Static IR drop:
  attempts after run R12*, attempt 3) was not reproduced; its method is not
  recorded.

``build/held_registers/tables.rst`` holds the full tables: the held groups
with their enables, resets and bit counts, the enable and change shares, the
saving of every group and option, the chosen set, the enable timing of every
group and the hazards. ``make held-registers`` writes them again.

Replaced-flags ECO
==================

Release 1.4 is the routed release 1.3 top with four replaced-detection
flags built from its spare cells in metal only (``eco/replaced_flags/``).
The stage reads the release 1.3 final database, connects 40 spare cells of
seven groups, moves six pins of five release cells, and routes only the
changed nets. No cell is added, removed, moved or resized, and the fill
stays. The figures below are from ``make rf-layout-files`` and the sign-off
runs of ``acq_channel_recovery`` and ``wareham_acq_replaced_flags`` in the
working tree on commit df47f57, on the release 1.3 build of commit deac4b1
(top GDS SHA-256 5b041ccb...). The release run of release 1.4 is recorded
in ``runs/release-1.4.rst``.

Nets of the change
------------------

``eco/replaced_flags/find_nets.py`` reads the release 1.3 netlist and takes
the register outputs by name: ``detection`` and ``running`` of each sweep
unit, ``waiting``, ``sweep_start`` and ``reconfig`` of each channel, and the
data, clock and reset pins of the read data and ``waiting`` registers. The
read multiplexer holds no term for ID bit 0 or HANDOFF_STATUS bits [7:4], so
the stage looks for the decodes by function. Every net in the cones of the
32 read data registers is simulated on 8,192 random states of the state and
offset registers, with the high offset bits mostly 0, and a candidate that
matches a decode is then proved over every value of its support.

=====================  ===============================================  ======================  =========
term                   function                                         net (driver)            at (um)
=====================  ===============================================  ======================  =========
``decode_low``         state DECODE, offset below 0x020                 ``_01773_`` (inv)       1403, 956
``not_decode``         state not DECODE                                 ``_01587_`` (nand2)     1342, 1058
``not_low_offset4``    not (offset below 0x020 and offset[4])           ``_02213_`` (nand2)     1330, 1005
``offset3_offset2``    offset[3] and offset[2]                          ``_01604_`` (nor2)      1210, 998
``select_id``          DECODE, offset 0x000                             ``net14519`` (inv)      1546, 983
``not_select_id``      not ``select_id``                                ``_02923_`` (nand2)     1404, 983
=====================  ===============================================  ======================  =========

No net decodes offset 0x01C, since bits [3:0] of HANDOFF_STATUS reach the
read data through other terms, so the HANDOFF_STATUS select is built from
``not_decode``, ``not_low_offset4`` and ``offset3_offset2`` with a NOR2 and
an AND2. The ``waiting`` registers sit at x = 924 to 940 um, y = 699 to
733 um, beside the sweep units' ``detection`` registers, while the core
registers that form ``restart`` and the read data registers lie 400 to
1,000 um to the north-east, so no group is near both.

Spare cells counted
-------------------

Every top group holds two NAND2, a NOR2, an AND2, an OR2, two inverters, a
BUF, a MUX2, an XOR2, an AOI21, an OAI21, two scan flops and four tie cells.
Eleven groups lie within 400 um of a driver of the change
(``reports/nets.rpt``): 03, 07, 08, 12, 19, 20, 21, 22, 25, 26 and 27. The
change needs 40 cells, so it was planned over seven of them
(``eco/replaced_flags/plan.tcl``):

=====  ============  =====  ===================================================================
group  at (um)       cells  builds
=====  ============  =====  ===================================================================
07     958, 754      8      flags of channels 0 and 2 with their set and hold logic
08     1213, 756     8      flags of channels 1 and 3 with their set and hold logic
20     1213, 1009    7      restarts of channels 0 and 2, and the HANDOFF_STATUS select
21     1454, 1023    9      restarts of channels 1 and 3, bit 6, and a repeater for flag 0
25     1709, 1055    4      bits 0 and 7, and a repeater for flag 1
26     1768, 1341    2      bit 5
27     1769, 1625    2      bit 4
=====  ============  =====  ===================================================================

The flags sit beside the ``waiting`` registers and their reset nets, and
each restart is formed beside its core registers and sent once to its flag
group. The two flags farthest from their read bits (800 to 1,200 um) pass a
spare BUF on the way. Each flag takes ``set | (flag & !restart)`` with
``set = detection & waiting``: one flag of a group from a NAND2, an OR2 of
its inverted output and the restart, and an OAI21 whose A2 keeps its tie to
0; the other from a NOR2, an AOI21 and an inverter.

Read data
---------

The first plan put a MUX2 ahead of each read data register's D pin. That
added the mux and a detour of up to 400 um to the bit's slowest path, which
the read multiplexer already makes long: bit 7 missed setup by 0.035 ns, and
bits 0, 4 and 6 lost 0.25 to 0.75 ns against the 50 ps that release 1.4 may
give up. The stage now puts each new term into the last gate of its bit at
an input off the critical path, where a value sets the bit, so the slowest
path keeps its release delay. In each bit the release term is 0 whenever
the new select is 1, so OR-ing the term in there is exact.

===  ============================  ======================  ===============================
bit  last gate, input (slack)      critical input (slack)  new term
===  ============================  ======================  ===============================
0    nand2 ``_15783_``, B (2.81)   A (0.97)                B & !select_id (AND2)
4    o21ai ``_16144_``, B1 (3.18)  A1 (1.09)               B1 & !(select & flag 0)
5    a21o ``_16189_``, B1 (4.08)   A1 (1.08)               B1 | (select & flag 1)
6    a22oi ``_16220_``, A1, A2     B1 (0.91)               A1, A2 each | (select & flag 2)
7    nand2b ``_16361_``, B (2.28)  A_N (0.91)              B & !(select & flag 3)
===  ============================  ======================  ===============================

Slacks are those of the release 1.3 layout at func_hi slow.

Clock, reset and scan
---------------------

Each flag is hung on the nearest leaf of the free core tree (the net behind
the core clock's test mux, which clocks the ``waiting`` registers) that
drives fewer than eight sinks. Slews are at the flags' clock pins, fast and
slow, from the stage's extraction:

===================  ==========================  =====  ========  ===========
flag                 leaf                        sinks  distance  slew (ns)
===================  ==========================  =====  ========  ===========
``spare_07_flop_0``  ``clknet_leaf_85__00678_``  5      45 um     0.04 / 0.10
``spare_07_flop_1``  ``clknet_leaf_85__00678_``  5      51 um     0.04 / 0.10
``spare_08_flop_0``  ``clknet_leaf_81__00678_``  5      10 um     0.04 / 0.09
``spare_08_flop_1``  ``clknet_leaf_81__00678_``  5      12 um     0.04 / 0.09
===================  ==========================  =====  ========  ===========

The flags of channels 0 and 2 take ``net8848``, the reset net of
``waiting[0]``, ``waiting[2]`` and ``waiting[3]`` (8 sinks now), and those
of channels 1 and 3 take ``net13349``, the reset net of ``waiting[1]``
(7 sinks). Both are buffered copies of the core reset.

Each flag went into chain 19 between two chained flops of its branch, with
no lock-up latch. The stage skips registers whose data come straight from a
register or a tie, or feed a register's data pin straight, which keeps the
synchronizers whole: its first pass had put a flag between the two stages
of ``u_capture_guard_core.u_link_reset``. Its second pass found the scan
enable net beside one flag at eight sinks, so a link is now taken only where
one of its scan enable nets has room. Chain 19 grew from 790 to 794 flops.

===================  ==============================================  =============================  ===========
flag                 after                                           before                         scan enable
===================  ==============================================  =============================  ===========
``spare_07_flop_1``  ``u_bias_ctrl.g_channel[2].u_sweep.detection``  ``spare_07_flop_0``            ``net928``
``spare_07_flop_0``  ``spare_07_flop_1``                             ``u_handoff_if.waiting[0]``    ``net928``
``spare_08_flop_0``  ``u_snapshot_ctrl.epoch[5]``                    ``u_snapshot_ctrl.epoch[17]``  ``net1188``
``spare_08_flop_1``  ``u_snapshot_ctrl.epoch[8]``                    ``u_snapshot_ctrl.epoch[14]``  ``net1056``
===================  ==============================================  =============================  ===========

Routing
-------

The stage took the wires off the 105 nets whose pins changed (the new nets,
the release nets that lost or gained a pin, and the tie nets), ran the
global router incrementally and the detailed router, which ended with 0
violations in under a minute. ``check_antennas`` found no net over the
antenna rule, so no jump to an upper layer was needed. Sign-off's frozen
check counted 137 rerouted nets, 0 cells added, removed, moved or resized,
and passed ``base_layers``, ports, pins, pin order and outline.

Timing, skew and power
----------------------

=============================================  =====================  =====================
figure                                         release 1.3            release 1.4
=============================================  =====================  =====================
setup func_hi slow / fast, sign-off            +0.736 / +3.331        +0.735 / +3.329
setup func_lo slow / fast, sign-off            +1.514 / +3.472        +1.514 / +3.472
setup scan modes slow / fast, sign-off         +16.188 / +17.841      +16.188 / +17.841
hold slow / fast, sign-off                     +0.346 / +0.113        +0.346 / +0.113
setup func_hi slow, flat                       +0.734                 +0.734
hold scan modes fast, flat                     +0.011                 +0.011
core skew slow / fast, flat                    0.592 / 0.295          0.593 / 0.295
core insertion func_hi / func_lo / scan, flat  4.663 / 4.713 / 4.443  4.663 / 4.715 / 4.444
clock mux high / low phase, flat func_hi slow  4.348 / 4.347          4.348 / 4.347
workload power, typical, block                 43.885 mW              43.911 mW
func_lo workload power, typical, block         not run                36.803 mW
=============================================  =====================  =====================

Slacks are in ns. Sign-off figures are from the sign-off runs named above,
flat figures from ``make flat-timing-replaced-flags``, and the func_lo power
from ``make power-func-lo-replaced-flags`` on the 1.4 netlists (top's own
cells 13.32 mW, partitions 5.35 to 6.68 mW). It was not run on release
1.3; release 1.2 measured 39.46 mW and release 1.1 73.07 mW, so release 1.4
is 49.6% below release 1.1. The flags add
26 uW to the func_hi figure, and the clock and sequential groups take
nearly all of it. Every target of the
change holds: setup gives up at most 1 ps, hold stays at or above 0, skew
and insertion rise by at most 2 ps, and the mux phases keep 4.347 ns.

Tests
-----

The bench patch adds two runs to the ten of release 1.3, ``test=replaced_flags``
and ``test=flag_resets``, and expects the 1.4 ID and the replaced-word
values 0x1F and 0x10 in ``test=collisions``. All twelve pass on the patched
copy, and the ten unpatched runs still pass on release 1.3's sources. The
start sweep of ``test=replaced_flags`` moves a start write across the
detection cycle in quarter-cycle steps:

======  ==================================
trials  class
======  ==================================
0, 1    peak discarded, flag clear
2 to 5  word replaced, flag kept (one trial on each channel)
6, 7    word replaced, flag cleared
======  ==================================

The unit test ``tests/replaced_flags`` drives ``handoff_if`` directly for
4,118 cycles, 321 of them with a set and a restart in the same cycle. The
flag logic's own mutants run on copies of the patched RTL (``make
mutants-replaced-flags``, ``tests/replaced_flags/bench_mutants.py``), and
each was caught in the working tree after the release run:

==================================================  ==========================================
mutant                                              caught by
==================================================  ==========================================
flag as ``(set | flag) & !restart``                 ``test=replaced_flags`` (no trial kept its
                                                    flag); the unit test
restart as the start alone                          ``test=replaced_flags`` (read 0xCF, not 0x8F)
restart as any configuration write                  ``test=replaced_flags`` (read 0xCF, not 0xEF)
set without ``& waiting``                           ``test=replaced_flags`` (read 0xF0, not 0x00)
flags cleared by the tracking-side clear            ``test=flag_resets`` (read 0x0F, not 0x6F)
flags kept through the core reset                   ``test=flag_resets``, ``test=replaced_flags``
flag bits 6 and 7 swapped in the read multiplexer   ``test=replaced_flags``
read multiplexer without the flags                  ``test=collisions`` (read 0xF, not 0x1F)
==================================================  ==========================================

The script failed, as it must, when ``make
mutants-replaced-flags-control`` added an equivalent rewrite of the flag
(``waiting & detection``), which no run can catch.

Sign-off's own draw of 50 mutants put none on the flag logic, and its one
draw in ``handoff_if`` was proved equivalent. It caught 26 of 30 (86.7%)
and 20 of 20 control mutants; the four survivors are the older ones of
release 1.3. Coverage is 99.6% of lines and 99.1% of branches, with every
point of the flag logic covered.

The checks that read the list of used spares were each seen to fail on the
ECO with ``spare_08_flop_1`` left off its chain (``make
rf-checks-bad-chain``): the scan shift check ("not on a chain:
spare_08_flop_1"), the floorplan check ("every flop on one chain" and "used
spare flops on their clock branch") and the spare table ("is used, but is
on no chain"). On the 1.4 top the scan shift check shifted all 24 chains,
4,741 flops with the four flags among them, and no unused spare flop is on
a chain. The four-state reset check now reads HANDOFF_STATUS over AHB after
the resets; it reads 0x00 on releases 1.3 and 1.4, and xxxx0000 on the 1.4
copy with the flags' reset taken out (``make
reset-xcheck-replaced-flags-bad``), where it fails. The routed clock switch
simulation passed on the 1.4 netlist expecting ID 0x5741_0101, and failed
on the 1.3 netlist with that ID.

What failed
-----------

* The first connection stopped on ODB-0370, since the spare cells are
  dont_touch against repair. The stage now frees each used cell while its
  pins move and holds it again afterwards.
* The stage's extraction found no partition LEF, since the ECO's build
  folder has no ``acq_channel`` beside it. Make now links the release 1.3
  partition's folder there.
* The first plan's muxes at the D pins, the flag between synchronizer
  stages and the full scan enable net, as above.

Hand-off power against sign-off
===============================

The release 1.1 hand-off's power report gave 66.19 mW for the whole block
against sign-off's 90.45 mW, and 9.785 mW against 13.747 mW for the
partition. ``flow/handoff_power.tcl`` was run again on the release 1.1
inputs (the routed layouts of the partition and of the profile span ECO,
the hand-off's typical parasitics and func_hi constraints, and the
activity of each level's sign-off run) and compared, instance by
instance, with sign-off's ``power/instances.tsv``.

Cause
-----

Every pin took the workload's activity (74,638 of 74,638 in the
partition, 97,508 of 97,508 at the top), and the activity read back from
the timer matched sign-off's file on every pin, clock pins included
(2.300e8 transitions per second against 2.299e8 simulated). The Liberty
file was the same, and the hand-off's parasitics differ from sign-off's
only in the date line. The clock, combinational and SRAM groups agreed
within 0.02 mW. Nearly all of the difference lay in the internal power of
the flops, where each flop read about 2.5 uW less:

::

   instance                          cell              internal uW, sign-off  hand-off
   u_ctrl.cfg_rdata[29]$_DFFE_PN0P_  sg13g2_sdfrbpq_1  4.957                  2.459
   u_ctrl.segment_end$_DFF_PN0_      sg13g2_sdfrbpq_1  5.222                  2.721

The flop's ``CLK`` pin in the kit's Liberty has internal power groups with
a ``when`` condition and one group without. The router's timer, which ran
the hand-off script, takes the group without a condition only for states
that no condition covers. The open timer, which sign-off's power check
runs, adds it to the group whose condition holds. A single
``sg13g2_sdfrbpq_1`` with its clock toggling at 230 MHz and every other
input steady reads 2.393 uW in the router's timer and 4.828 uW in the
open timer. With the open timer and the hand-off's own inputs, the
partition gave 13.758 mW, so the constraints, parasitics and units played
no part.

Fix
---

The power session of ``make handoff`` runs in the open timer
(``HANDOFF_POWER`` in the Makefile), as the extraction already does. The
script reads the layout as DEF, since the open timer cannot read the
router's database, and reads the parasitics once instead of twice. It now
compares the level's total with sign-off's ``power_mw`` from the
``report.json`` beside the activity and stops when they differ by more
than 2 %. Given the top's activity and sign-off report for the partition,
it stopped at -77.56 %. It also lists the pins whose activity the timer
did not take (``power_idle_pins.txt``) and writes every instance's power
to ``power_instances.rpt`` in the work folder.

========================  =============  ====================  ==========  ==========
level                     sign-off (mW)  hand-off before (mW)  after (mW)  after (%)
========================  =============  ====================  ==========  ==========
partition                 13.747         9.785                 13.758      +0.08
top, own cells            35.461         27.054                35.490      +0.08
whole block               90.450         66.195                90.523      +0.08
========================  =============  ====================  ==========  ==========

The partition's sequential group reads 9.076 mW after the fix, against
sign-off's 9.065 mW (5.119 mW before).

What remains
------------

The open timer drops the activity set on the outputs of SRAMs and
partitions and on the pins that they drive, 362 pins in the partition and
2,782 at the top, and counts them as idle. That leaves the flops that load
SRAM read data slightly high (0.1 to 0.3 uW each), which makes most of
the +0.08 %. Which
of the two readings of the Liberty is right was not settled here, and the
figures budget with sign-off's. The full ``make handoff`` was not run, so
the handed-off reports of release 1.1 still show 66.19 mW. Every figure
leaves out the SRAMs' true access power, since the kit's SRAM Liberty gives
almost none.

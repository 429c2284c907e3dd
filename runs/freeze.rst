RTL freeze
==========

The RTL is frozen at commit fc589b0, the last change to `rtl/`. From then on
an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

The outline at freeze, for the die-area goal of the limits:

============  ====================  ============  =========================  ===========================
level         die = core (um)       area (um2)    standard-cell utilization  sign-off utilisation_pct
============  ====================  ============  =========================  ===========================
acq_channel   1,704.96 x 619.92     1,056,939     52.6% at the floorplan,    78.6%
                                                  63.0% placed
wareham_acq   3,560.16 x 1,776.60   6,324,980     30.2% at the floorplan     85.3%
============  ====================  ============  =========================  ===========================

The partition's starting utilization is the standard-cell area (no fill,
tap or decap) over the core area outside the SRAMs and their halos, from
`tests/check_floorplan.py` on the CI layout. Sign-off's figure counts cells,
taps and macros over the whole core (the top counts the partitions as
macros), from the runs in `signoff-1.rst`.

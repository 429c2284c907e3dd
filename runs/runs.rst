Runs
====

One row for each run that decided something. Setup is WNS and TNS is the
sum of the negative slacks, both at the slow corner in func_hi, and hold is
WNS at the fast corner. Figures before sign-off come from the flow's own
timer, with the platform's extraction rules up to the first sign-off and,
from the closure runs on, with the routed layout extracted as sign-off
extracts it; sign-off rows come from `signoff run`.

==========  ===========  =====================  ========  ============  =======  ==========  ===  =============  ====================
date        level        stage reached          setup ns  TNS ns        hold ns  overflow    DRC  cell area um2  record
==========  ===========  =====================  ========  ============  =======  ==========  ===  =============  ====================
2026-12-25  acq_channel  synthesis x3           n/a       n/a           n/a      n/a         n/a  n/a            `sizing.rst`
2026-12-25  acq_channel  placed, 32 delays      +0.955    0             -0.594   n/a         n/a  not recorded   `layout-1.rst`
2026-12-25  wareham_acq  placed, 32 delays      +0.549    0             -0.640   n/a         n/a  not recorded   `layout-1.rst`
2026-12-25  acq_channel  placed                 +0.642    0             n/a      n/a         n/a  368,886        `layout-1.rst`
2026-12-25  acq_channel  final (GDS)            +0.766    0             +0.095   2 tracks    0    380,806        `layout-1.rst`
2026-12-25  wareham_acq  global route, first    -4.95     not recorded  n/a      14,947      n/a  not recorded   `layout-1.rst`
2026-12-25  wareham_acq  final (GDS)            +0.575    0             +0.105   214 tracks  0    517,935        `layout-1.rst`
2026-12-25  acq_channel  sign-off               +0.902    0             +0.086   n/a         0    380,806        `signoff-1.rst`
2026-12-25  wareham_acq  sign-off               +0.107    0             +0.125   n/a         0    518,811        `signoff-1.rst`
2026-12-25  wareham_acq  sign-off, mux fix      +0.025    0             +0.098   n/a         0    511,327        `mux-phase.rst`
2026-12-25  wareham_acq  global route, x9       n/a       n/a           n/a      108-5,676   n/a  not recorded   `congestion.rst`
2026-12-25  wareham_acq  ECO, 0.25 pF limit     -0.572    not recorded  +0.100   n/a         0    not recorded   `closure-1.rst`
2026-12-25  wareham_acq  sign-off, partial      -0.003    -0.003        +0.073   n/a         n/a  not recorded   `closure-1.rst`
2026-12-25  acq_channel  sign-off, release      +0.707    0             +0.099   n/a         0    382,280        `release-1.rst`
2026-12-25  wareham_acq  global route, release  +0.563    0             +0.103   111 tracks  n/a  not recorded   `release-1.rst`
2026-12-25  wareham_acq  sign-off, release      +0.439    0             +0.088   n/a         0    517,050        `release-1.rst`
2026-12-25  wareham_acq  ECO, first routed      +0.437    0             +0.089   n/a         100  not recorded   `profile-span-eco.rst`
2026-12-25  wareham_acq  ECO, final (GDS)       +0.437    0             +0.089   n/a         0    not recorded   `profile-span-eco.rst`
2026-12-25  wareham_acq  sign-off, ECO          +0.436    0             +0.088   n/a         0    518,309        `profile-span-eco.rst`
2026-12-25  acq_channel  sign-off, release 1.1  +0.707    0             +0.099   n/a         0    382,280        `release-1.1.rst`
2026-12-25  wareham_acq  sign-off, release 1.1  +0.439    0             +0.088   n/a         0    517,050        `release-1.1.rst`
2026-12-25  wareham_acq  sign-off, ECO, 1.1     +0.436    0             +0.088   n/a         0    518,309        `release-1.1.rst`
2026-12-25  acq_channel  sign-off, 1.2 first    +0.796    0             +0.113   n/a         0    381,640        `low-power-1.2.rst`
2026-12-25  wareham_acq  sign-off, 1.2 first    +0.204    0             +0.116   n/a         0    556,810        `low-power-1.2.rst`
2026-12-25  acq_channel  global route, 1.2      +1.094    0             +0.101   4 tracks    n/a  not recorded   `low-power-1.2.rst`
2026-12-25  acq_channel  sign-off, 1.2          +0.927    0             +0.094   n/a         0    381,124        `low-power-1.2.rst`
2026-12-25  wareham_acq  sign-off, 1.2 epoch    -0.681    -6.895        +0.115   n/a         0    580,720        `low-power-1.2.rst`
2026-12-25  wareham_acq  global route, 1.2      +0.646    0             +0.012   2,576       n/a  not recorded   `low-power-1.2.rst`
2026-12-25  acq_channel  sign-off, release 1.2  +0.707    0             +0.099   n/a         0    382,280        `release-1.2.rst`
2026-12-25  wareham_acq  sign-off, release 1.2  +0.439    0             +0.088   n/a         0    517,050        `release-1.2.rst`
2026-12-25  wareham_acq  sign-off, ECO, 1.2     +0.436    0             +0.088   n/a         0    518,309        `release-1.2.rst`
2026-12-25  acq_channel  sign-off, 1.2 release  +0.927    0             +0.094   n/a         0    381,124        `release-1.2.rst`
2026-12-25  wareham_acq  sign-off, 1.2 release  +0.324    0             +0.112   n/a         0    542,682        `release-1.2.rst`
2026-12-26  acq_channel  sign-off, 1.3 first    +0.308    0             +0.106   n/a         n/a  384,910        `recovery-1.3.rst`
2026-12-26  wareham_acq  global route, 1.3 1st  n/a       n/a           n/a      1,274       n/a  not recorded   `recovery-1.3.rst`
2026-12-26  wareham_acq  sign-off, 1.3 mux low  +0.296    0             +0.100   2,747       0    561,522        `recovery-1.3.rst`
2026-12-26  wareham_acq  sign-off, 1.3 mux up   +0.524    0             +0.066   286         0    532,465        `recovery-1.3.rst`
2026-12-26  acq_channel  sign-off, 1.3 trial    +0.740    0             +0.105   6 tracks    0    385,061        `recovery-1.3.rst`
2026-12-26  wareham_acq  sign-off, 1.3 trial    +0.736    0             +0.113   144         0    528,580        `recovery-1.3.rst`
2026-12-26  acq_channel  sign-off, 1.3 release  +0.740    0             +0.105   6 tracks    0    385,061        `release-1.3.rst`
2026-12-26  wareham_acq  sign-off, 1.3 release  +0.736    0             +0.113   144         0    528,580        `release-1.3.rst`
2026-12-26  wareham_acq  ECO 1.4, muxes at D    -0.035    -0.035        +0.113   n/a         0    528,580        `replaced-flags-eco.rst`
2026-12-26  wareham_acq  ECO 1.4, routed        +0.734    0             +0.113   n/a         0    528,580        `replaced-flags-eco.rst`
2026-12-26  wareham_acq  sign-off, 1.4 trial    +0.735    0             +0.113   n/a         0    528,580        `replaced-flags-eco.rst`
2026-12-26  acq_channel  sign-off, 1.4 release  +0.740    0             +0.105   6 tracks    0    385,061        `release-1.4.rst`
2026-12-26  wareham_acq  sign-off, 1.4 release  +0.735    0             +0.113   n/a         0    528,580        `release-1.4.rst`
2026-12-26  acq_channel  synthesis, 2.0         n/a       n/a           n/a      n/a         n/a  n/a            `derivative-2.0.rst`
2026-12-26  acq_channel  sign-off, 2.0 first    +1.017    0             +0.083   4 tracks    0    454,010        `derivative-2.0.rst`
2026-12-26  wareham_acq  sign-off, 2.0 first    -0.102    -0.131        +0.039   357         0    549,995        `derivative-2.0.rst`
2026-12-26  wareham_acq  global route, 2.0 d40  n/a       n/a           n/a      302         n/a  not recorded   `derivative-2.0.rst`
2026-12-26  wareham_acq  global route, 2.0 cap  n/a       n/a           n/a      259         n/a  not recorded   `derivative-2.0.rst`
2026-12-26  wareham_acq  flat, 2.0 trial d      +0.730    0             +0.066   239         n/a  not recorded   `derivative-2.0.rst`
2026-12-26  wareham_acq  flat, 2.0 trial g      +0.403    0             +0.008   267         n/a  not recorded   `derivative-2.0.rst`
2026-12-26  wareham_acq  sign-off, 2.0 trial    +0.384    0             +0.093   381         0    530,380        `derivative-2.0.rst`
2026-12-26  acq_channel  sign-off, 2.0 release  +1.017    0             +0.083   4 tracks    0    454,010        `release-2.0.rst`
2026-12-26  wareham_acq  sign-off, 2.0 release  +0.384    0             +0.093   381         0    530,380        `release-2.0.rst`
2026-12-27  wareham_acq  ECO, 1.5 first         +0.353    0             +0.101   7,835       0    562,063        `repair-1.5-2.1.rst`
2026-12-27  wareham_acq  ECO, 1.5 cap           +0.219    0             +0.112   4,763       0    585,295        `repair-1.5-2.1.rst`
2026-12-27  wareham_acq  global route, 1.5 d45  +0.580    0             n/a      1,476       n/a  not recorded   `repair-1.5-2.1.rst`
2026-12-27  wareham_acq  ECO, 2.1 first         +0.436    0             +0.104   496         0    545,964        `repair-1.5-2.1.rst`
2026-12-27  wareham_acq  ECO, 2.1 own pins      +0.397    0             +0.115   1,452       0    not recorded   `repair-1.5-2.1.rst`
2026-12-27  acq_channel  sign-off, 1.5 release  +0.740    0             +0.105   6 tracks    0    385,061        `release-1.5-2.1.rst`
2026-12-27  wareham_acq  sign-off, 1.5 release  +0.387    0             +0.099   1,290       0    545,463        `release-1.5-2.1.rst`
2026-12-27  acq_channel  sign-off, 2.1 release  +1.017    0             +0.083   4 tracks    0    454,010        `release-1.5-2.1.rst`
2026-12-27  wareham_acq  sign-off, 2.1 release  +0.392    0             +0.054   255         0    536,195        `release-1.5-2.1.rst`
2026-12-27  wareham_acq  flat, 2.1 trial A      +0.239    0             +0.032   783         0    565,608        `relayout-2.1.rst`
2026-12-27  wareham_acq  flat, 2.1 trial B      +0.404    0             -0.024   224         0    539,318        `relayout-2.1.rst`
2026-12-27  wareham_acq  flat, 2.1 trial C      +0.444    0             +0.056   255         0    535,166        `relayout-2.1.rst`
2026-12-27  wareham_acq  sign-off, 2.1 again    +0.446    0             +0.055   255         0    535,166        `relayout-2.1.rst`
2026-12-27  wareham_acq  flat, 1.5 trial D      +0.329    0             +0.075   1,290       0    544,024        `relayout-2.1.rst`
2026-12-27  wareham_acq  sign-off, 1.5 again    +0.331    0             +0.060   1,290       0    544,024        `relayout-2.1.rst`
2026-12-27  acq_channel  sign-off, 1.5 clean    +0.740    0             +0.105   6 tracks    0    385,061        `clean-signoff-1.5-2.1.rst`
2026-12-27  wareham_acq  sign-off, 1.5 clean    +0.331    0             +0.060   1,290       0    544,024        `clean-signoff-1.5-2.1.rst`
2026-12-27  acq_channel  sign-off, 2.1 clean    +1.017    0             +0.083   4 tracks    0    454,010        `clean-signoff-1.5-2.1.rst`
2026-12-27  wareham_acq  sign-off, 2.1 clean    +0.446    0             +0.055   255         0    535,166        `clean-signoff-1.5-2.1.rst`
2026-12-28  wareham_acq  global route, 1.5 gap  +0.546    0             +0.106   423         n/a  not recorded   `macro-edges-1.5-2.1.rst`
2026-12-28  wareham_acq  global route, 2.1 gap  +0.345    0             +0.103   2,845       n/a  not recorded   `macro-edges-1.5-2.1.rst`
2026-12-28  wareham_acq  global route, 2.1 45%  +0.740    0             +0.073   381         n/a  not recorded   `macro-edges-1.5-2.1.rst`
2026-12-28  wareham_acq  timing, 1.5 gap        +0.315    0             +0.090   423         0    543,451        `macro-edges-1.5-2.1.rst`
2026-12-28  wareham_acq  timing, 2.1 gap        +0.438    0             +0.093   381         0    535,339        `macro-edges-1.5-2.1.rst`
2026-12-28  acq_channel  sign-off, 1.5 edges    +0.740    0             +0.105   6 tracks    0    385,061        `macro-edges-1.5-2.1.rst`
2026-12-28  wareham_acq  sign-off, 1.5 edges    +0.315    0             +0.090   423         0    543,451        `macro-edges-1.5-2.1.rst`
2026-12-28  acq_channel  sign-off, 2.1 edges    +1.017    0             +0.083   4 tracks    0    454,010        `macro-edges-1.5-2.1.rst`
2026-12-28  wareham_acq  sign-off, 2.1 edges    +0.438    0             +0.093   381         0    535,339        `macro-edges-1.5-2.1.rst`
==========  ===========  =====================  ========  ============  =======  ==========  ===  =============  ====================

The hold figures of the placed rows are before the clock tree and hold
repair. The ECO rows are the profile span ECO on the release 1.0 top; its
sign-off configuration is `wareham_acq_profile_span`. The 1.2 rows are
release 1.2's new layouts (`acq_channel_low_power`, `wareham_acq_low_power`);
the first top row had gates on `clk_fe`, and the epoch row a gated snapshot
epoch, both taken out again. The 1.3 rows are release 1.3's layouts
(`acq_channel_recovery`, `wareham_acq_recovery`); their trial sign-off
runs checked structure, equivalence, crossings, placement, timing and
clocks only, and the top's trials differ in where the clock mux was held.
The 1.4 rows are the metal-only ECO on the release 1.3 top
(`wareham_acq_replaced_flags`); its ECO rows are the stage's own timing
at func_hi, with sign-off's extraction, and the first put a mux ahead of
each changed read data register. The 2.0 rows are release 2.0's new layouts
(`acq_channel_wide`, `wareham_acq_wide`): d40 is the top placed at 40%
density, cap the top with the channel north of the band capped, and the flat
rows are trial layouts timed flat across the hierarchy, whose hold is the
scan modes' at the fast corner. The 1.5 and 2.1 rows are the repaired tops'
new layouts (`wareham_acq_repair`, `wareham_acq_wide_repair`); their ECO
rows are the first post-route repair's timing at func_hi with the router's
extraction, the 1.5 trials are release 1.3's settings, the north channel
capped (cap) and capped at 45% density (d45), and the 2.1 trials took the
flow's own pins, all before the profile SRAM's reset change. The 2.1 trial
A, B and C rows are the second layouts of the 2.1 top (repeaters on the
gated trees' long wires, a route allowance on the data gate, bounded clock
routes), timed flat like the 2.0 flat rows, and trial D the 1.5 top with
bounded clock routes; their cell area is the layout figures' and counts
the partitions' abstracts out. The clean rows are the sign-off runs of
`make signoff` from a clean clone of commit b5b0cc5, on the same layouts
as the rows before them. The gap rows are the tops of releases 1.5 and
2.1 with their snapshot SRAMs one row off the partitions, the 2.1 45% row
its band placed at 45% density; their timing rows are sign-off's slack,
clocks and electrical checks alone, in the working build; the edges rows
are the clean sign-off run of commit c179608. Overflow is the global router's count of tracks over the adjusted
capacity; DRC is the router's own count after detailed routing.

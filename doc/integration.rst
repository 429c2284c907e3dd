Integration notes
=================

Wareham-ACQ is delivered as one hard block, `wareham_acq`, with the four
`acq_channel` partitions already placed inside it. You integrate it as a
macro with the views below.

Views
-----

``make handoff`` builds every view into ``build/handoff/``. Nothing in that
folder is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``wareham_acq.gds``
     - partitions and kit cells merged, no fill outside the block
   * - abstract
     - ``wareham_acq.lef``
     - pins on the die edge, TopMetal2 supply straps as pins
   * - timing
     - ``wareham_acq_{slow,typ,fast}.lib``
     - each written in a session with only its corner loaded
   * - netlist
     - ``wareham_acq.v``, ``acq_channel.v``
     - routed, with scan chains and clock trees
   * - parasitics
     - ``wareham_acq_{slow,fast}.spef``, ``acq_channel_{slow,fast}.spef``
     - the partitions' SPEF is read with ``-path u_channelN``
   * - constraints
     - ``wareham_acq_{func_hi,func_lo,scan_shift}.sdc``
     - the block's own SDC for each mode, with the files they source

The SDC files take their port delays from the mean clock arrival at the
port registers, through the helper procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``). Outside that installation, replace each
``at_mean_arrival`` call with ``-clock`` and the clock's name, and add the
block's measured mean arrival as a ``-reference_pin`` or a latency.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, on TopMetal2 straps that
run east-west over the whole die. Feed them at both die edges. The static
IR drop inside the block is held to 1.5% of the supply, which leaves 1.5%
of the 3% budget to the chip's grid.

Clocks
------

All six clock inputs are mutually asynchronous and enter on the sides that
the interface document gives. ``clk_sys`` and ``clk_uso`` feed the block's
own glitch-free mux, so the chip must not gate them. Every clock must run
while any reset is asserted, because each crossing is closed in the
receiving clock before it is cleared.

``clk_fe`` is forwarded with the samples, and the front-end inputs are
timed against the ``clk_fe`` pin (11.0 ns maximum and 1.0 ns minimum input
delay). Keep the ``clk_fe`` and ``fe_i``/``fe_q`` routes outside the block
matched.

Test
----

In ``scan_shift`` hold ``test_mode`` and ``scan_en`` at 1 and clock every
register from ``scan_clk``. Chains 0 to 15 run through the partitions
(about 1,000 flops each), and chains 16 to 23 are the top's own, one clock
domain each. ``test_mode`` also passes each pin reset straight past its
synchronizer. In the functional modes tie ``test_mode`` and ``scan_en`` low.

Resets
------

Hold each reset for at least 1.0 us. The resets may be applied in any order
and alone, and the interface document gives the outcome at every port.

.. ----------------------------------------------------------------------------
.. a1_start_refusal.rst    Configuration writes refused after START
.. ----------------------------------------------------------------------------

=================================================
Run A1: configuration writes refused after START
=================================================

1. Purpose
==========

A configuration write is refused while a START request waits for the core's
acknowledge, since the core may be sampling the registers. The port
description gave the refusal as lasting at most 3 ``pclk`` cycles after the
START access. That bound counts to the edge at which a write takes effect,
one edge before the edge that completes it, while a testbench at the ports
times a write by its completion. The port description, section 5.1, now
states the refusal by the completing edge.

2. Run
======

``make start-refusal`` at commit ``a54bc97`` runs
``tests/registers/mci_start_refusal_tb.sv`` on the RTL with ``clk`` at
9.433 ns and ``pclk`` at 25 ns. For each of 48 phases of ``pclk`` against
``clk``, in steps of 0.197 ns, and each distance ``N`` from 2 to 8, both
resets return the block to idle, the six configuration registers are
written, START is written, and a new legal value is written to one register
so that the write completes ``N`` ``pclk`` edges after the START access.
The register is read back, and a refused write must leave the old value and
a taken one the new. The AXI port takes no burst, so each frame stays busy
until the resets. Every register is tried at every phase and distance. The
run took 2 s after an 8 s build.

3. Result
=========

The table gives the outcomes over the 288 trials of each distance.

.. table:: Writes after START at commit a54bc97

   ========= ======== ===== ==============================
   N         Refused  Taken Phases refused
   ========= ======== ===== ==============================
   2         288      0     all
   3         288      0     all
   4         102      186   17 to 33 of 0 to 47
   5 to 8    0        288   none
   ========= ======== ===== ==============================

Every read-back agreed with ``apb_pslverr``, and every register gave the
same outcome at each phase. A second run with 480 phases
(``tests/registers/run_start_refusal.sh +offsets=480``, 19 s) gave ten times
each count, with ``N = 4`` refused in 1,008 of 2,880 trials: a write that
completes 4 cycles after START is refused when the START access completes
6.14 to 9.42 ns after a rising ``clk`` edge, about 35% of the phases. The
judge fails a refusal from ``N = 5`` on and a taken write up to ``N = 3``.
Moved to ``+taken_from=4`` it failed on ``N=4 refused in 102 of 288
trials``, and moved to ``+refused_until=4`` on ``N=4 taken in 186 of 288
trials``.

4. Not run
==========

The simulation has no delays, so each synchronizer resolves the same way at
a given phase. The run shows where the refusal at ``N = 4`` lies in phase,
not how likely it is in silicon. Other clock periods, the final netlist and
writes while ``presetn`` or ``rst_n`` is asserted were not run. To set the
phase, one ``pclk`` low phase before each START is stretched, outside the
measured interval.

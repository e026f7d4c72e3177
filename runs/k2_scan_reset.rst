.. ----------------------------------------------------------------------------
.. k2_scan_reset.rst    Core reset after scan shift, SRAM ports checked
.. ----------------------------------------------------------------------------

==================================================
Run K2: core reset after scan shift, ports checked
==================================================

1. Check
========

In shift the SRAM port gates are open and the macros sample shifted selects,
so shift can leave any port open (specification, section 5.4). The core
reset is meant to close them, because each port gate is enabled while the
synchronized core reset is asserted (finding G2). Until this run that rested
on the specification's rule and on the RTL's core reset runs, since no bench
run enters scan mode.

``make scan-reset`` (``tests/scan/mci_scan_reset_tb.sv``) runs on
``build/flow/final.v`` with the SRAM bench model, the kit's cell models and
the port-control model of run K1 bound to each macro, timed at the 40 ns
shift period. Each of two rounds shifts 1,174 cycles of data into all 16
chains (the longest chain is 1,110 flops), asserts ``rst_n`` while
``scan_en`` is still 1, lowers ``scan_en`` and then ``scan_mode``, holds the
reset for 8 cycles in func mode and idles for 50. The data come from a
fixed xorshift seed, and the second round shifts their complement, so that
every port is left open by one of the two shifts. A small probe beside each
port check reads its state after each shift and after the idle cycles, and
the run fails on any port rule error, on a port still open after the idle
cycles, on a port that no shift left open, on a port check without edges
or at another period, or on a macro count other than 14.

2. Runs
=======

The netlist is that of release 1.2 (layout commit ``3dd8642``, rebuilt
unchanged by run R8: ``final.v`` and the chain report are bit-equal). The
bench ran at commit ``b1cb167`` in 8.8 s, and the scan self-test
(``tests/scan/selftest.sh``, part of ``make test-checks``) in 40 s. The
table gives each case of the self-test that concerns the reset.

.. table:: Core reset after scan shift, run K2

   ============================================== ==================================== =========
   Case                                           Verdict                              Outcome
   ============================================== ==================================== =========
   final netlist, reset as specified              SCAN RESET PASS, 28 of 28 ports      pass
                                                  open after a shift, closed after
                                                  the reset
   no core reset (``+reset_cycles=0``)            26 port rule errors, 21 ports open   caught
                                                  after the idle cycles
   ``rst_n`` one cycle after ``scan_en``          12 port rule errors, rule 2 on 3     caught
   (``+late_cycles=1``)                           ports
   write gate of ``u_prev_window`` bank 2 with    1 error, rule 1 on that port         caught
   its reset term tied low
   netlist without the macros                     0 SRAM macros, not 14                caught
   missing netlist, unreadable chain report       FAIL with the cause                  caught
   ============================================== ==================================== =========

::

    SRAM port rule: mci_scan_reset_tb.dut.u_prev_window.g_bank[0].u_bank.u_macro.u_port_check
        at 47080.000 ns: rule 2, port 1 access meets port 0 held OPEN since 47020.000 ns, address 8'h56
    SCAN RESET FAIL SRAM port rule errors (12): u_conditioner.g_bank[0].u_bank.u_macro port 0 rule 1, ...

The late reset shows why the order matters. At the last shift edge (47,020
ns) the macro samples a shifted active select on port 0, and the next edge
is the first in func mode with the core out of reset. The gate of port 0 is
closed by its shifted enable, while the shifted state of the bank opens
port 1 against it. The specification and the integration notes therefore
require ``rst_n`` to fall no later than the cycle in which ``scan_en``
falls. With a scratch copy of the self-test's netlist edit, the reset term
was also tied off in each of the 28 port gates in turn, and each was caught
by rule 1 on its own port.

3. Not checked
==============

- One seed and one order of the mode change are run, with ``presetn`` held
  high and cell models without delay.
- Rule 1 counts any stretch of more than 60 ns without a port edge at this
  period, so a test program that pauses between shift and reset is not
  judged.
- Capture cycles are not simulated, and no ATPG pattern set exists. A
  capture cycle runs the core on its shifted state like the late reset
  above.

.. ----------------------------------------------------------------------------
.. k3_shift_entry.rst    SRAM port check across the entry into shift
.. ----------------------------------------------------------------------------

===================================================
Run K3: SRAM port check across the entry into shift
===================================================

1. Failure
==========

The port-control model of run K1 timed rule 1 of the specification,
section 5.5, with one period for the whole run: 9.433 ns, or 40 ns where
``make scan-reset`` passed ``+period_ns=40`` for all of its run. A run that
goes from func into shift was judged against the functional period, so a
port left open at the last functional edge was reported one functional
period and a half later, though its next edge was the first shift edge.

``make sram-ports-shift`` (``tests/sram_ports/run_shift_entry.sh``) runs a
bench of its own on the RTL with the check bound to every macro. It starts a
frame of 4 x 4 tiles at 9.433 ns, raises ``scan_mode`` and ``scan_en``
together inside a cycle, gives two more functional edges, shifts 64 cycles
at 40 ns on both clocks and takes ``rst_n`` while ``scan_en`` is still high.
A second case holds the clock low for 100 ns in shift with ports open and
must see rule 1. On the check of commit ``458595b`` the first case failed:

::

   shift entry at 2970.451 ns in block 2, last edge at 2985.544 ns, next at 3010.261 ns, 20 ports open
   FAIL  entry  SRAM port rule: ...u_prev_window.g_bank[0].u_bank.u_macro.u_port_check at 3001.734 ns:
         rule 1, port 0 left OPEN with no edge since 2985.544 ns, address 8'hcc
   SHIFT ENTRY FAIL SRAM port rule errors (26)

2. Change
=========

Commit ``86bf096`` times rule 1 against 1.5 times the longer of two
periods: that of the mode (40 ns while ``scan_mode`` is high) and the last
interval between ``clk`` edges. A monitor that the check binds to ``mci``
reads both. The mode's period covers the edges between the rise of
``scan_mode`` and the slower clock, and the measured interval a clock that
stays slow after ``scan_mode`` falls. Rule 2 is unchanged.

3. Result
=========

The table gives the cases after the change.

.. table:: SRAM port checks after commit 86bf096

   ============================================ =================================== =========
   Case                                         Verdict                             Outcome
   ============================================ =================================== =========
   entry into shift in mid-frame, core reset    SHIFT ENTRY PASS                    pass
   clock held low for 100 ns in shift           rule 1 on a port open since the     caught
                                                held edge
   ``make sram-ports``, gate without reset term rule 1, the same error lines as     caught
                                                before the change
   ``make sram-ports``, gate on select only     rule 1, the same error lines as     caught
                                                before the change
   ``make scan-reset`` on a routed netlist      SCAN RESET PASS, with ``+reset_     pass
                                                cycles=0`` and ``+late_cycles=1``
                                                still failing on rules 1 and 2
   ============================================ =================================== =========

4. Limits
=========

While ``scan_mode`` is high the allowance is at least 60 ns, even for a
shift clock faster than 40 ns. A functional clock that slows without
``scan_mode`` is reported at its first slow edge. The run is on the RTL,
which has no chains, so shifted state on the netlist stays with ``make
scan-reset``.

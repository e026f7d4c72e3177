.. ----------------------------------------------------------------------------
.. r8_signoff.rst    Clean-clone sign-off of release 1.2
.. ----------------------------------------------------------------------------

===============================================
Run R8: clean-clone sign-off of release 1.2
===============================================

1. Result
=========

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran as one invocation on a
clean clone at commit ``0b7c9a3``, with an empty build folder and an empty
home folder (run R8). It built the design from the RTL to GDS in 8 minutes,
ran the own checks in 18 minutes (scan shift, the four-state check, the
clock skew at each corner, the IR check, the floorplan check and the bench
on the final netlist), all of which passed, and then the sign-off command
in 65 minutes. The sign-off ended in **SIGNOFF PASS** with 29 checks passed,
and the target exited with status 0 after 91 minutes. The ``runs/signoff.csv``
that it wrote is equal to the one committed from run R7.

A release run (``signoff run signoff/mci.toml --release -j 14``) was
started on the same clone after run R8. It passed its checks up to LVS and
was cut off in its DRC step when the machine was shut down, so it gave no
verdict and is not counted. Its log and run R8's build folder were lost
with the machine. The release run was made again after a new clean-clone
sign-off, run R9, and passed (run V3, ``runs/r9_signoff.rst``).

The layout is that of run R7. The flow rebuilt the final DEF, database and
netlist of commit ``3dd8642`` bit for bit, since no file that the flow reads
changed after it (only records and the README did). The GDS differs from
R7's in its header dates alone. Every figure of the sign-off, and the worst
slack of each kind of path through the SRAMs at each corner, equals run R7's,
so the figures of ``runs/r7_signoff.rst`` stand for R8.

.. table:: Sign-off runs of release 1.2

   ===================================== =============== ===================
   Figure                                Run R7          Run R8
   ===================================== =============== ===================
   Commit                                ``3dd8642``     ``0b7c9a3``
   Invocations                           two [1]         one, exit 0
   Setup WNS, worst (func ss)            +0.104 ns       +0.104 ns
   Hold WNS, worst (ff)                  +0.055 ns       +0.055 ns
   Total power at tt                     223.98 mW       223.98 mW
   Checks passed                         29              29
   Verdict                               SIGNOFF PASS    SIGNOFF PASS
   Sign-off command's time               78 min          65 min
   ===================================== =============== ===================

[1] Run R7's first invocation asked for ``--record`` and ``--release``
together, which the command refuses, and its sign-off step was then run
alone with ``--record``.

2. Half-cycle read path
=======================

Run R7 noted that the half-cycle read path at ss lost 0.50 ns against
release 1.1 (+1.606 ns against +2.102 ns, estimates) and left the cause
open. The flow's own timing of the two final databases, on the flow's ss
extraction, gives +1.624 ns and +2.155 ns for the worst path, close to
sign-off, and shows where the time went.

.. table:: Worst half-cycle read path at ss, flow timing (ns)

   ================================== ====================== ======================
   Part                               Release 1.1            Release 1.2
   ================================== ====================== ======================
   Macro                              next window, bank 5    previous window, bank 0
   Staging flop                       line 15 of stager 1    line 5 of stager 0
   Distance, macro origin to flop     about 940 um in x,     about 1,940 um in x,
                                      470 um in y            130 um in y
   Launch, clk fall to ``clk1``       3.718                  3.759
   ``dout1`` to the flop's D          1.563                  2.115
   Capture clock latency              3.449                  3.564
   Slack                              +2.155                 +1.624
   ================================== ====================== ======================

The clocks moved by 0.04 ns at launch and 0.12 ns at capture, in the
path's favour. The loss is in the read data wire. In release 1.2 the worst
path runs from the bank at the die's left edge to a staging flop near the
middle of the die, through four inverters, one of them an ``inv_2`` that
drives about 330 um of wire at a slew of 0.48 ns (0.66 ns of delay). The
placement of the staging flops changed with the placement seed and the
pins of release 1.0 (run T3), and the timing repair leaves a path that
meets with 1.6 ns in hand, so nothing was upsized. The figures come from
a scratch script of the flow's timing commands on both databases, which
is not part of the project.

3. Open and noticed
===================

- The own clock power target, 40.8 mW against 35 mW, stands in
  ``signoff/pending`` (runs T2, T3).
- The scan reset check (``make scan-reset``, run K2) was added to the own
  checks of ``make signoff`` after commit ``0b7c9a3``, so run R8 did not
  run it. It passed on the same netlist in run K2 and in ``make ci`` at
  commit ``330c2b1``.
- ``make ci`` on a clean clone at commit ``330c2b1`` passed in 48.0 minutes,
  beside run R8's sign-off.

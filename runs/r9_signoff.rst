.. ----------------------------------------------------------------------------
.. r9_signoff.rst    Clean-clone sign-off and release run of release 1.2
.. ----------------------------------------------------------------------------

=========================================================
Runs R9 and V3: sign-off and release run of release 1.2
=========================================================

1. Result
=========

After the machine was shut down during the release run that followed run
R8 (``runs/r8_signoff.rst``), every build folder was gone. The whole
sign-off was made again from a clean clone at commit ``06dd02c``, with an
empty build folder and an empty home folder, as one invocation of
``make signoff SIGNOFF_ARGS="--record -j 14"`` (run R9). It is the first
clean-clone sign-off whose own checks include the core reset after scan
shift (``make scan-reset``, run K2).

- It built the design from the RTL to GDS in 5 minutes (11:10:52 to
  11:15:28).
- It ran the own checks in 13 minutes: the scan shift, the core reset after
  scan shift (SCAN RESET PASS), the four-state check, the clock skew at
  each corner, the IR check, the floorplan check and the bench on the
  final netlist. Each passed.
- It ran the sign-off command in 40 minutes, which ended in **SIGNOFF
  PASS** with 29 checks passed.
- The target exited with status 0 after 56.8 minutes. The
  ``runs/signoff.csv`` that it wrote is equal to the one committed from
  run R7.

The release run (``signoff run signoff/mci.toml --release -j 14``) followed
on the same clone, with the build folder of run R9 (run V3). It ended in
**SIGNOFF PASS** with 30 checks passed: the 29 of run R9 and the record
check, which a release run makes against ``runs/signoff.csv`` (18 of 18
items passed). It took 40.5 minutes and exited with status 0. The excerpt
is ``runs/v3_release.txt``.

The layout is that of runs R7 and R8. The flow rebuilt the final DEF and
netlist of commit ``3dd8642`` bit for bit (``final.def`` SHA-256
``583e24e327e3b0a8...``, the same as runs R7 and R8), since no file that the
flow reads changed after it. Every figure of the sign-off equals run R7's,
so the figures of ``runs/r7_signoff.rst`` stand for R9 and V3.

.. table:: Sign-off runs of release 1.2

   ===================================== =============== =============== =============== ===============
   Figure                                Run R7          Run R8          Run R9          Run V3
   ===================================== =============== =============== =============== ===============
   Commit                                ``3dd8642``     ``0b7c9a3``     ``06dd02c``     ``06dd02c``
   Invocations                           two             one, exit 0     one, exit 0     one, exit 0
   Own checks                            7 passed        7 passed        8 passed        not part of it
   Setup WNS, worst (func ss)            +0.104 ns       +0.104 ns       +0.104 ns       +0.104 ns
   Hold WNS, worst (ff)                  +0.055 ns       +0.055 ns       +0.055 ns       +0.055 ns
   Total power at tt                     223.98 mW       223.98 mW       223.98 mW       223.98 mW
   Checks passed                         29              29              29              30 [1]
   Verdict                               SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
   Sign-off command's time               78 min          65 min          40 min          40 min
   ===================================== =============== =============== =============== ===============

[1] With ``--release`` the command adds the record check, which compares
the figures of the run with ``runs/signoff.csv``.

2. Continuous integration
=========================

``.ci/run`` on another clean clone at commit ``06dd02c``, with an empty home
folder and started with run R9, passed in 31.6 minutes. Among its steps,
the early sign-off gave SIGNOFF PARTIAL with both modes judged, the scan
checks gave SCAN PASS and SCAN RESET PASS, the own checks on good and
broken inputs gave 73 passed and 0 failed, and both equivalence proofs
(synthesis netlist against the RTL, final netlist against the synthesis
netlist) ended EQUIVALENT.

3. Open and noticed
===================

- The own clock power target, 40.8 mW against 35 mW, stands in
  ``signoff/pending`` (runs T2, T3).
- The layout, the timing and the power are unchanged from run R7, so the
  half-cycle read path at ss stays at +1.606 ns (estimate) with its cause
  in ``runs/r8_signoff.rst``, section 2.
- The GDS was not compared with run R7's byte for byte; runs R7 and R8
  differed in the GDS header dates alone.

.. ============================================================================
.. README.rst
.. Metal-only ECO of release 2.1
.. ============================================================================

=============================
Metal-only ECO of release 2.1
=============================

The checkout's ``rtl/``, model, bench, tests, constraints and flow stages
are release 2.0, and ``make`` builds release 2.0's database from them in
``build/kaval_dte_1g/``. Release 2.1 changes how the ring node treats a
frame that is already open when its port enables (Kaval-DTE interface,
section 2.1), by a metal-only ECO on that routed database (block
specification, section 12). Every source change of the fix is the patch in
this folder. ``make eco-src`` checks the checkout's sources against release
2.0's checksums, copies the files that the patch touches and every fault
patch into ``build/kaval_dte_1g_frame/src/``, applies the patch there
without fuzz, checks every patched file against release 2.1's checksum,
and writes a design file that points at the copies. ``make eco`` then
checks the frozen build's final DEF against run 39's and runs the ECO stage
on it.

The files are listed below with their generators.

======================== ====================================================
File                     Contents and generator
======================== ====================================================
``frame.patch``          The ring node's RTL, the bench runs, the interface
                         specification's section 2.1 and the design file's
                         bench entries, for ``patch -p1``. Written by ``git
                         diff 6ce6ae5 <release 2.1 sources> -- rtl/ tb/
                         doc/interface.rst design.json`` behind two lines of
                         header.
``frame.md5``            Checksum of each file that the patch changes, as
                         release 2.1 holds it, one ``md5sum`` line a file
``release_2_0.md5``      Checksums of release 2.0's sources in the checkout:
                         ``rtl/``, ``model/``, ``tb/``, ``tests/``,
                         ``constraints/``, the flow stages, the synthesis
                         script, the design file, the interface
                         specification and release 2.0's sign-off files.
                         Written by ``md5sum`` on ``git ls-files`` of those
                         paths at 6ce6ae5, the picture script left out.
``release_2_0.def.md5``  Checksum of release 2.0's final DEF, run 39's
                         ``build/kaval_dte_1g/final/kaval_dte.def``
``faults/*.patch``       The fix undone, and frames taken a cycle late, for
                         ``patch -p1`` on the patched copy
======================== ====================================================

The patched copy holds the files below.

========================= =====================================================
File                      Change
========================= =====================================================
``rtl/dte_ring_node.sv``  In reset the byte counter follows the strobe, code
                          7 drops a frame open at the enable, and the
                          forwarded strobe is held at 0 while it is dropped
``tb/kaval_dte_tb.sv``    Tests ``frame_straddle``, ``frame_strobe``,
                          ``frame_reset`` and ``frame_first``, the
                          continuation that runs them after a run's own
                          test, and the ring monitor's rule for dropped
                          frames. Lines are only added.
``doc/interface.rst``     Section 2.1: the frame rule at the enable, its
                          cases and the host's rule that remains
``design.json``           The eleven frame runs, as continuations of eight of
                          release 2.0's twelve runs
========================= =====================================================

A change to a file that the patch touches stops ``make eco-src`` at the
patch or at the checksums, so the ECO's sources stay exactly release 2.1's
until both files are written anew. A change to any other release 2.0
source stops it at the first check.

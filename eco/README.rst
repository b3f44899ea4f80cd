.. ============================================================================
.. README.rst
.. Metal-only ECO stage
.. ============================================================================

====================
Metal-only ECO stage
====================

The block keeps a metal-only change stage for a fix after tape-out of the
base layers (block specification, section 12). It starts from a frozen
build's routed database, joins spare gates with new wires on M1 to M3, and
adds, removes, moves or resizes no cell. The fix's RTL, bench and
specification changes are one patch, applied to a copy of the files it
touches, so the checkout stays the frozen release.

The stage takes four files, given to make as variables.

=================== ===========================================================
Variable            Contents
=================== ===========================================================
``ECO_PATCH``       The fix, for ``patch -p1`` on the checkout
``ECO_SUMS``        Checksum of each file that the patch changes, as the new
                    release holds it, one ``md5sum`` line a file
``FROZEN_SUMS``     Checksums of the frozen release's sources in the checkout
``FROZEN_DEF_SUM``  Checksum of the frozen release's final DEF
=================== ===========================================================

``make eco`` checks the checkout against ``FROZEN_SUMS``, rebuilds the
frozen layout and checks its DEF, writes the patched copy to
``build/kaval_dte_1g_eco/src/`` and runs the stage. ``make eco-handoff``,
``eco-checks``, ``eco-equiv`` and ``compare-start`` follow. Without the four
files every ECO target stops at once, since no metal-only change stands on
the current release.

Release 2.1 was built this way on release 2.0's layout. Its patch, its
checksums and its sign-off configuration are held at its release commit,
c925ad9, where ``make signoff`` rebuilds both layouts and signs off both
configurations (run record, section 14). From release 2.2 on the frame fix
is part of ``rtl/`` and of the locked bench, and its two faults are
``tests/faults/frame_undone.patch`` and ``frame_late.patch``.

.. ============================================================================
.. 12_release_1_2_1.rst
.. Runs 24 to 29: release 1.2.1
.. ============================================================================

==============================
Runs 24 to 29: release 1.2.1
==============================

Release 1.2 kept the GEOMETRY register in rtl/ and rebuilt release 1.1 from
it through a patch back (design review, finding 44). Release 1.2.1 turns
this round, as the requirements describe an ECO. The checkout's sources are
release 1.1's, and the register's RTL, model, bench, test and fault changes
are one patch in eco/ that make applies to a copy in the build folder. The
ECO runs on the frozen build's routed database and has its own sign-off
configuration. Neither layout was to change.

Moved files
===========

The files that moved between the checkout and eco/ are listed below. The
five changed files went back to release 1.1's content (commit e955bcc), and
the eight added files left the checkout. All thirteen now come from
``eco/geometry.patch``, checked against release 1.2's checksums.

=========================================== ================================
File                                        Checkout now
=========================================== ================================
``rtl/dte_pkg.sv``                          release 1.1
``rtl/dte_ring_node.sv``                    release 1.1
``rtl/kaval_dte.sv``                        release 1.1
``model/dte_model_pkg.sv``                  release 1.1
``tb/kaval_dte_tb.sv``                      release 1.1
``tests/cases/geometry_banks_tb.sv``        removed, in the patch
``tests/faults/*.patch`` (seven)            removed, in the patch
``eco/release_1_1.patch``, ``.rtl.md5``     removed
``eco/geometry.patch``, ``geometry.md5``    added
``eco/release_1_1.md5``                     added, release 1.1's sources
``signoff/kaval_dte.toml``                  release 1.1
``signoff/kaval_dte_geometry.toml``         added, the ECO's configuration
=========================================== ================================

Runs 24 and 25
==============

Both runs judged one build, made at 8 threads from the sources of commit
60cd610. The frozen build gave a final DEF of checksum
9b565461b6ec08d8f412356fbea6c22d, equal to run 18's, and the ECO on it gave
09f391c0eb1d13dcf630d7b1dce57043, equal to runs 20 to 22. Each configuration was run with ``--record``. The frozen one wrote
rows equal to release 1.1's runs/signoff.csv, and the ECO's wrote rows
under its own name equal to release 1.2's.

.. code-block:: text

   SIGNOFF PASS kaval_dte: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS kaval_dte_geometry: 30 passed; not applicable: antenna,
     rebuilt, levels, record

Runs 26 and 27
==============

Commit a378803 was cloned afresh with an empty build folder, and ``make
signoff`` ran with the flow's threads and the command's cores pinned at 8.
It built the frozen design (final DEF 9b565461b6ec08d8f412356fbea6c22d, run
18's), ran the command on signoff/kaval_dte.toml (run 26) and every project
check on release 1.1's layout, patched the ECO's sources, built the ECO on
the frozen database (final DEF 09f391c0eb1d13dcf630d7b1dce57043, run 22's),
ran the command on signoff/kaval_dte_geometry.toml with its own output
folder (run 27) and every project check on release 1.2's layout and
patched sources. It ended with exit status 0 after 58 minutes.

.. code-block:: text

   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte_geometry: 31 passed; not applicable: antenna,
     rebuilt, levels

The project checks on the two layouts are listed below.

============== ============================== ==============================
Check          Release 1.1 layout             Release 1.2 layout
============== ============================== ==============================
scan-shift     8 chains, 0 mismatches         8 chains, 0 mismatches
reset-x        0 unknown of 3,900 samples     0 unknown of 3,900 samples
geometry-banks not run, no GEOMETRY           6 to 12 banks, each its own
hold-share     2.75% (197.2 of 7,163.1 um2)   2.75% (197.2 of 7,165.0 um2)
clock-tree     skew 65 ps, gap 4 ps           skew 65 ps, gap 4 ps
idle-power     8.2% (1.345 of 16.451 mW)      8.2% (1.345 of 16.413 mW)
slvt-share     5.9% (3,035 of 51,655)         5.9% (3,038 of 51,687)
utilisation    59.1% final, 55.0% start       59.1% final, 55.0% start
============== ============================== ==============================

Every check passed on both layouts.

Runs 28 and 29
==============

With signoff/pending empty, the release bars were applied to the build of
runs 26 and 27, on each configuration.

.. code-block:: text

   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte_geometry: 31 passed; not applicable: antenna,
     rebuilt, levels

Checks of the new structure
===========================

Each new guard was seen to fail once on a bad input, in a scratch clone.

================================================= ===========================================================
Bad input                                         Result
================================================= ===========================================================
``!resume_due &&`` removed in ``rtl/dte_packer``  eco-src: the checkout's sources are not release 1.1's
A line added to ``rtl/dte_ring_node.sv``          eco-src: the checkout's sources are not release 1.1's
GEOMETRY's address changed in the patch           eco-src: the patched sources are not release 1.2's
``make FLOW=eco finish``                          FLOW=eco needs BUILD_DIR=build/kaval_dte_geometry and ...
================================================= ===========================================================

The seven faults are planted by a build command that applies release 1.2's
fault patch to the patched copy in the sign-off command's copy of the
project. Each was seen to fail its named bench run, for example
``register 0x09 reads 0x00000000 after reset, expected 0x01008007`` for
``geometry_moved``.

CI
==

``.ci/run`` passed in a fresh clone of a378803 with an empty HOME: 7 steps
passed and none failed, in 8 minutes 14 seconds, on 7 cores beside runs 26
and 27. The new step patches the ECO's sources and runs lock, design, bench,
mutants and coverage on its configuration, which took 145 s.

What stays open
===============

A sign-off run of the ECO's configuration reads the patched copy as it
finds it, so a direct run needs ``make eco-src`` first. Everything listed
as open for release 1.2 stays open, with the same figures, because both
layouts are unchanged.

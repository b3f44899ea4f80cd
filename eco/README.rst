.. ============================================================================
.. README.rst
.. Functional ECO of release 1.2
.. ============================================================================

=============================
Functional ECO of release 1.2
=============================

The checkout's ``rtl/``, model, bench, tests and flow are release 1.1, and
``make`` builds release 1.1's database from them in ``build/kaval_dte/``.
Release 1.2 adds the GEOMETRY register to that routed database by a
functional ECO (block specification, section 10). Every source change that
the register brings is the patch in this folder. ``make eco-src`` checks
the checkout's sources against release 1.1's, copies the files that the
patch touches into ``build/kaval_dte_geometry/src/``, applies the patch
there without fuzz, checks every patched or added file against release
1.2's checksum, and writes a design file that points at the copies.
``make eco`` then checks the frozen build's final DEF against release 1.1's
and runs the ECO stage on it.

The files are listed below with their generators.

======================== ====================================================
File                     Contents and generator
======================== ====================================================
``geometry.patch``       The GEOMETRY register's RTL, model, bench, test and
                         fault changes, for ``patch -p1``. Written by ``git
                         diff e955bcc 4e70d52 -- rtl/ model/ tb/ tests/``
                         (release 1.1 and release 1.2) behind two lines of
                         header.
``geometry.md5``         Checksum of each file that the patch changes or
                         adds, as release 1.2 holds it. Written by ``git show
                         4e70d52:FILE | md5sum`` for each file that the patch
                         names.
``release_1_1.md5``      Checksum of each of the checkout's sources that
                         release 1.1's database rests on: ``rtl/``,
                         ``model/``, ``tb/``, ``tests/``, ``constraints/``,
                         ``design.json``, ``flow/`` but the picture script,
                         and ``tools/synth.tcl``. Written by ``git show
                         e955bcc:FILE | md5sum`` for each of those files at
                         e955bcc.
``release_1_1.def.md5``  Checksum of release 1.1's final DEF, run 18's
                         ``build/kaval_dte/final/kaval_dte.def``
======================== ====================================================

The patched copy holds the files below.

==================================== ==========================================
File                                 Change
==================================== ==========================================
``rtl/dte_pkg.sv``                   FORMAT_REVISION
``rtl/dte_ring_node.sv``             GEOMETRY decode and read value
``rtl/kaval_dte.sv``                 NUM_BANKS passed to the ring node
``model/dte_model_pkg.sv``           GEOMETRY value and the decoder's rules
``tb/kaval_dte_tb.sv``               GEOMETRY read at the start of every run,
                                     register sweep 0x00 to 0x7F
``tests/cases/geometry_banks_tb.sv`` Builds at 6 to 12 banks
``tests/faults/*.patch``             Seven faults of the ECO's configuration,
                                     planted on the copy
==================================== ==========================================

A change to ``rtl/``, the model, the bench or the tests that the patch
touches stops ``make eco-src`` at the patch or at the checksums, so the
ECO's sources stay exactly release 1.2's until both files are written anew.

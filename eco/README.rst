.. ============================================================================
.. README.rst
.. Start of the functional ECO
.. ============================================================================

================
Start of the ECO
================

Release 1.2 is release 1.1's layout with the GEOMETRY register added by a
functional ECO (block specification, section 10). The design of record in
``rtl/`` holds the change, and the files below rebuild release 1.1 from it.
``make start`` copies ``rtl/`` to ``build/start/rtl/``, applies the patch
without fuzz, checks every patched file, and runs the full flow on the copy
at 8 threads. Its final DEF must then equal release 1.1's.

The files are listed below with their generators.

======================== ====================================================
File                     Contents and generator
======================== ====================================================
``release_1_1.patch``    Patch from ``rtl/`` to release 1.1's RTL, for
                         ``patch -p1``. Written by ``git diff HEAD e955bcc
                         -- rtl/`` (release 1.1 is commit e955bcc), behind
                         two lines of header.
``release_1_1.rtl.md5``  Checksum of each RTL file of release 1.1, written by
                         ``git show e955bcc:FILE | md5sum`` for each file of
                         ``rtl/`` at e955bcc
``release_1_1.def.md5``  Checksum of release 1.1's final DEF, run 18's
                         ``build/kaval_dte/final/kaval_dte.def``
======================== ====================================================

The patch must be written anew whenever ``rtl/`` changes, or the start
stops on the patch or on the checksums.

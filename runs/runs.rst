.. ============================================================================
.. runs.rst
.. Table of flow runs
.. ============================================================================

==========
Flow runs
==========

Each run below was made with the committed scripts at the commit named. The
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, ideal clocks
at placement and propagated clocks after the tree. Hold is at the fast
corner. Figures from the final stage on are on extracted wires, and the DRC
column counts router markers. Placed instances exclude fill, decap and
taps. Area is standard-cell area.

=== ========= ======= ========= ============ ========== ========= ======== ===== ========= ===========
No. Commit    Banks   Stage     WNS core ps  TNS ps     Hold ps   Overflow DRC   Instances Area um2
=== ========= ======= ========= ============ ========== ========= ======== ===== ========= ===========
1   df88a94   8       place     +11.6        0          n/a       n/a      n/a   50,448    7,184
2   df88a94   7       place     -122.8       -737.6     n/a       n/a      n/a   49,096    6,872
3   df88a94   6       place     -177.9       -4,040     n/a       n/a      n/a   45,422    6,388
4   41bd410   7       place     +73.1        0          n/a       n/a      n/a   46,712    n/a
5   41bd410   7       cts       +40.5        0          +4.2      n/a      n/a   49,061    n/a
6   41bd410   7       grt       +32.5        0          +5.0      0        n/a   50,209    n/a
7   41bd410   7       final     +23.1        0          +3.3      0        1     50,209    7,009
8   41bd410   7       signoff   +31          0          +7.4      0        0     50,209    7,009
9   bf66788   7       signoff   +56          0          +5.4      0        0     49,740    6,975
10  5167671   7       signoff   +62          0          +10.5     0        0     50,327    7,059
11  6782039   7       signoff   +32.8        0          +12.1     0        0     52,751    7,276
12  0dea967   7       signoff   +32.8        0          +12.1     0        0     52,751    7,276
13  0dea967   7       release   +32.8        0          +12.1     0        0     52,751    7,276
14  6b64d47   7       signoff   +32.8        0          +12.1     0        0     52,751    7,276
15  6b64d47   7       release   +32.8        0          +12.1     0        0     52,751    7,276
16  d7fc9a7   7       signoff   +36.3        0          +8.0      0        0     52,845    7,258
17  e7bbd19   7       signoff   +111.5       0          +11.8     0        0     51,664    7,163
18  e955bcc   7       signoff   +111.5       0          +11.8     0        0     51,664    7,163
19  e955bcc   7       release   +111.5       0          +11.8     0        0     51,664    7,163
20  3a87bac   7       signoff   +109.8       0          +11.8     0        0     51,687    7,165
21  3a87bac   7       signoff   +109.8       0          +11.8     0        0     51,687    7,165
22  4e70d52   7       signoff   +109.8       0          +11.8     0        0     51,687    7,165
23  4e70d52   7       release   +109.8       0          +11.8     0        0     51,687    7,165
24  60cd610   7       signoff   +111.5       0          +11.8     0        0     51,664    7,163
25  60cd610   7       signoff   +109.8       0          +11.8     0        0     51,687    7,165
26  a378803   7       signoff   +111.5       0          +11.8     0        0     51,664    7,163
27  a378803   7       signoff   +109.8       0          +11.8     0        0     51,687    7,165
28  a378803   7       release   +111.5       0          +11.8     0        0     51,664    7,163
29  a378803   7       release   +109.8       0          +11.8     0        0     51,687    7,165
30  379f1eb   7       final     +17.1        0          +7.5      n/a      1     54,897    7,427
31  379f1eb   7       signoff   +32.9        0          +12.6     n/a      1     54,888    7,427
32  402c560   7       final     +48.9        0          -1.3      n/a      0     53,015    7,321
33  402c560   7       signoff   +59.4        0          +4.2      n/a      0     53,006    7,321
34  f11b14b*  7       final     +9.6         0          -12.2     n/a      n/a   n/a       n/a
35  f11b14b   7       final     +29.2        0          +6.7      n/a      n/a   52,938    7,259
36  98cf933   7       final     +46.4        0          +5.1      n/a      0     53,707    7,305
37  98cf933   7       signoff   +60.4        0          +12.8     n/a      0     53,698    7,305
38  2df9a29*  7       final     +8.3         0          +4.1      n/a      0     54,816    7,392
39  2df9a29   7       final     +32.8        0          +4.4      0        0     55,021    7,404
40  2df9a29   7       signoff   +48.5        0          +12.2     0        0     55,012    7,404
41  6ce6ae5   7       signoff   +48.5        0          +12.2     0        0     55,012    7,404
42  6ce6ae5   7       release   +48.5        0          +12.2     0        0     55,012    7,404
43  7ba8f28   7       eco       +48.5        0          +12.2     0        0     55,012    7,404
44  518c14f   7       eco       +48.5        0          +12.2     0        0     55,012    7,404
45  c925ad9   7       signoff   +48.5        0          +12.2     0        0     55,012    7,404
46  c925ad9   7       eco       +48.5        0          +12.2     0        0     55,012    7,404
47  c925ad9   7       release   +48.5        0          +12.2     0        0     55,012    7,404
48  c925ad9   7       release   +48.5        0          +12.2     0        0     55,012    7,404
49  76896a7   7       final     +22.2        0          +7.2      0        0     54,523    7,388
50  71020cf   7       signoff   +33.8        0          +6.9      0        0     54,514    7,388
51  adf3b7e   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
52  1228b6f   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
53  594ffcf   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
54  594ffcf   7       release   +38.7        0          +6.9      0        0     54,514    7,388
55  ab1b6fd   12      grt       -305.2       -76,806    -417.2    0        n/a   n/a       n/a
56  ab1b6fd   12      place     n/a          n/a        n/a       n/a      n/a   n/a       n/a
57  ab1b6fd   12      grt       n/a          n/a        n/a       0        n/a   n/a       n/a
58  ab1b6fd   12      grt       n/a          n/a        n/a       0        n/a   n/a       n/a
59  ab1b6fd   12      cts       -112.2       -1,091.5   n/a       n/a      n/a   n/a       n/a
60  ab1b6fd   12      grt       -243.0       -627.4     -398.3    0        n/a   74,764    n/a
61  ab1b6fd   12      final     +5.6         0          +4.8      0        0     n/a       n/a
62  ab1b6fd   12      cts       +13.2        0          +12.7     n/a      n/a   n/a       n/a
63  0756b65   12      final     -7.9         -21.7      +4.5      0        0     73,431    9,910
64  0756b65   12      signoff   +6.3         0          +2.5      0        0     73,417    9,910
65  0756b65   12      final     -1.9         -1.9       +6.7      0        0     n/a       n/a
66  0756b65   12      final     +16.4        0          +4.6      0        0     n/a       n/a
67  0756b65   12      final     +2.7         0          +5.9      0        0     n/a       n/a
68  0756b65   12      final     -5.6         -8.3       -6.5      0        0     n/a       n/a
69  0756b65   12      eco       n/a          n/a        n/a       0        n/a   n/a       n/a
70  0756b65   12      signoff   +3.1         0          +3.8      0        n/a   n/a       n/a
71  0756b65   12      signoff   -13.4        -53.9      +3.9      0        n/a   n/a       n/a
72  0756b65   12      signoff   +2.3         0          +3.8      0        n/a   n/a       n/a
73  3efe565   12      final     -5.4         -8.3       +4.5      0        0     73,704    9,941
74  3efe565   12      signoff   +2.3         0          +3.8      0        0     73,690    9,941
75  0756b65   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
76  b9ffd30   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
77  b9ffd30   12      signoff   +2.3         0          +3.8      0        0     73,690    9,941
78  b9ffd30   7       release   +38.7        0          +6.9      0        0     54,514    7,388
79  b9ffd30   12      release   +2.3         0          +3.8      0        0     73,690    9,941
80  8de1ea8   12      signoff   +34.5        0          +4.4      0        n/a   n/a       n/a
81  8de1ea8   12      final     -65.6        n/a        n/a       0        n/a   n/a       n/a
82  8de1ea8   12      final     +21.3        n/a        +11.4     0        n/a   n/a       n/a
83  8de1ea8   12      final     +24.5        n/a        +8.8      0        n/a   n/a       n/a
84  ddcae33   12      final     +10.8        n/a        +8.2      0        n/a   n/a       n/a
85  ddcae33   12      final     +10.3        n/a        +15.0     0        n/a   n/a       n/a
86  ddcae33   12      final     +8.9         n/a        +6.9      0        n/a   n/a       n/a
87  ddcae33   12      final     +9.5         n/a        +9.1      0        n/a   n/a       n/a
88  ddcae33   12      signoff   +40.4        0          +12.6     0        n/a   n/a       n/a
89  ddcae33   12      signoff   +36.7        0          +10.6     0        n/a   n/a       n/a
90  ddcae33   12      eco       +7.3         n/a        -13.9     0        n/a   n/a       n/a
91  ddcae33   12      final     +26.2        n/a        -1.0      0        n/a   n/a       n/a
92  ddcae33   12      final     +29.1        n/a        +7.1      0        n/a   n/a       n/a
93  ddcae33   12      final     +25.7        n/a        +3.0      0        n/a   n/a       n/a
94  ddcae33   12      final     +23.0        n/a        +11.4     0        n/a   n/a       n/a
95  ddcae33   12      eco       n/a          n/a        n/a       0        n/a   n/a       n/a
96  ddcae33   12      eco       n/a          n/a        n/a       0        n/a   n/a       n/a
97  ddcae33   12      final     +44.0        n/a        +14.1     0        n/a   n/a       n/a
98  9afc00c   12      signoff   +40.7        0          +12.5     0        n/a   72,834    9,872
99  9afc00c   12      final     +25.1        n/a        +14.4     0        n/a   n/a       n/a
100 9afc00c   12      final     +30.2        n/a        +12.0     0        n/a   n/a       n/a
101 d8df540   12      signoff   +40.7        0          +12.5     0        0     72,820    9,872
102 f09e02f   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
103 f09e02f   12      signoff   +40.7        0          +12.5     0        0     72,820    9,872
104 f09e02f   7       release   +38.7        0          +6.9      0        0     54,514    7,388
105 f09e02f   12      release   +40.7        0          +12.5     0        0     72,820    9,872
106 8609d68   12      signoff   +54.4        0          +9.1      0        0     72,771    9,868
107 bddf39f   12      signoff   +54.4        0          +12.5     0        0     72,778    9,868
108 3b9f966   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
109 3b9f966   12      signoff   n/a          n/a        n/a       n/a      n/a   n/a       n/a
110 d160766   7       signoff   n/a          n/a        n/a       n/a      n/a   n/a       n/a
111 d160766   12      signoff   n/a          n/a        n/a       n/a      n/a   n/a       n/a
112 d160766   7       signoff   +38.7        0          +6.9      0        0     54,514    7,388
113 d160766   12      signoff   +54.4        0          +12.5     0        0     72,778    9,868
114 d160766   7       release   +38.7        0          +6.9      0        0     54,514    7,388
115 d160766   12      release   +54.4        0          +12.5     0        0     72,778    9,868
116 e06aaad   7       signoff   +26.5        n/a        +13.4     n/a      n/a   n/a       n/a
117 e06aaad   12      signoff   +56.5        n/a        +10.1     n/a      n/a   n/a       n/a
118 744c327   7       signoff   +33.0        0          +11.1     0        0     54,292    7,375
119 744c327   12      final     +14.5        0          -48.2     0        n/a   76,278    10,184
120 2a6e2d0   12      signoff   +56.6        0          +2.6      0        0     70,804    9,704
121 33f5ed9   7       signoff   +49.5        0          +11.7     0        0     54,047    7,353
122 4089772   12      signoff   n/a          n/a        n/a       0        n/a   n/a       n/a
123 b774eec   12      signoff   +56.5        0          +9.8      0        0     n/a       9,789
124 420afef   7       signoff   +49.5        0          +11.7     0        0     54,047    7,353
125 420afef   12      signoff   +56.2        0          +9.6      0        0     72,260    9,789
126 420afef   7       release   +49.5        0          +11.7     0        0     54,047    7,353
127 420afef   12      release   +56.2        0          +9.6      0        0     72,260    9,789
=== ========= ======= ========= ============ ========== ========= ======== ===== ========= ===========

Rows 8 to 29 are whole sign-off runs. Run 8 failed on IR drop only, and
runs 9 to 29 ended SIGNOFF PASS. Run 10 failed the project's clock-tree
check in shift (104 ps against 80 ps). Runs 12, 14, 18 and 22 are ``make
signoff`` in a fresh clone of a release candidate, and runs 13, 15, 19 and
23 the release bars on their builds. Run 11 is the first on the RTL changed by
design review findings 31 and 33, rebuilt from an empty build folder. Runs
16 and 17 are the first on the pin plan, before and after its review, and a
build of the first plan without capture columns (commit 4a228ca) is
described in their record. Runs 20 and 21 judge release 1.1's layout with the
GEOMETRY register added by a functional ECO. Run 21 is the same build,
with the bench and model of the decoder rules, recorded into
runs/signoff.csv. From run 24 on, release 1.1's layout is the frozen design,
judged by signoff/kaval_dte.toml (runs 24, 26 and 28), and release 1.2's
is the ECO on it, judged by signoff/kaval_dte_geometry.toml (runs 25, 27
and 29). Runs 24 and 25 recorded a row set for each configuration, runs 26
and 27 are one ``make signoff`` in a fresh clone of release 1.2.1, and runs
28 and 29 the release bars on that build.

Rows 30 to 42 are the 1 GHz grade, at ``clk_core`` 1.0 ns, judged by
signoff/kaval_dte_1g.toml. Final rows are the flow's own final report
(both corners loaded), whose hold figure reads shift paths more harshly
than sign-off. A star marks a run of that commit's scripts in an earlier
form, described in the run record: run 34 without the trim rule of
f11b14b, and run 38 with only the port buffering's own cells held. Run 31
failed the faults (out of disk space) and the record (no rows yet), run 33
the record, run 37 the port-buffer item, and run 40 ended SIGNOFF PASS and
recorded the rows. Run 41 is ``make signoff`` in a fresh clone of release
2.0, with run 39's final DEF, and run 42 the release bars on that build;
both ended SIGNOFF PASS. Overflow counts global-route edges over their
physical capacity. It was read in the logs of runs 39 and 41, which have
none (about 165 edges exceed the capacity adjusted for the detailed router,
all with free tracks); the logs of runs 30 to 38 were not kept. Rows 43 on are
release 2.1, the ring-frame fix as a metal-only ECO on release 2.0's layout,
judged by signoff/kaval_dte_1g_frame.toml. Run 43 failed the bench's run
count and the record, and run 44 ended SIGNOFF PASS and recorded the rows.
Runs 45 and 46 are one ``make signoff`` in a fresh clone of release 2.1,
judging release 2.0's layout and the ECO's, and runs 47 and 48 the release
bars of each on that build; all four ended SIGNOFF PASS.
The ECO's global route of its 21 nets had no overflow, and its detailed
route no marker. Rows 49 on are release 2.2, the register-file clock gating,
judged by signoff/kaval_dte_1g.toml with the new lock. Run 50 signed off
run 49's layout and failed routing, LVS and parasitics on one tree net that
a trial trim had left open, and the record. Run 51 signed off the layout
rebuilt from the fixed ECO stage and failed only the record, which still
held release 2.0's figures. Run 52 judged the same build again, with the
record written anew, and ended SIGNOFF PASS. Run 53 is ``make signoff`` in
a fresh clone of release 2.2, with run 51's final DEF, and run 54 the
release bars on that build; both ended SIGNOFF PASS. Run 49's global route had no overflow, with
1,390 edges over the adjusted capacity (164 in run 39), all with free
tracks. Rows 55 on are release 3.0, the twelve-bank derivative, on
signoff/kaval_dte_1g_b12.toml (runs/16_derivative.rst). Runs 56 to 62 and
65 to 72 were trials of one change each on top of the commit named, not
committed as tried; the changes kept are in the commit of the next
committed row. Run 56 stopped in detailed placement, and runs 57 to 60, 62
and 69 were stopped at the stage given. Runs 70 to 72 ran the command's
slack and electrical checks alone; their slack is the command's, and
electrical failed on 2, 3 and 1 pins. Run 74 is the derivative's sign-off
with the record written, SIGNOFF PASS. Run 75 judged release 2.2 against
the changed bench, SIGNOFF PASS. Runs 76 and 77 are one ``make signoff`` of
both levels in a fresh clone of release 3.0, and runs 78 and 79 the
release bars on those builds; all four ended SIGNOFF PASS. A sign-off
run is named by its row number. Rows 80 on are release 3.1, the derivative's margin and cell name (runs/17_margin.rst). Runs 80 to 100 were trials of one change each on top of the commit named, the changes kept being in the commit of the next committed row; runs 81, 90, 95 and 96 stopped at the stage given, 96 and 95 on a legalisation or script fault. Figures of a final or eco row are the flow's own; runs 80, 88, 89 and 98 ran the command's slack and electrical checks alone, and run 80 failed electrical on 8 pins. Run 98's layout is the release layout: run 101 signed it off at d8df540 with the record written, SIGNOFF PASS. Runs 102 and 103 are one ``make signoff`` of both levels in a fresh clone of the release commit f09e02f, SIGNOFF PASS on both, and runs 104 and 105 the release bars on those builds. Rows 106 on are release 3.2, the derivative's loops without hold cells (runs/18_loop_hold.rst): both rebuilt run 98's routed layout byte for byte up to the routed repair and ran the new stage after it, which pads the short paths to 12 ps in run 106 and to 16 ps in run 107, each judged by the command in full; run 107 wrote the record. Their overflow column is the full global route's (stage 5_1, unchanged); the stage's incremental global route reported none. Runs 108 and 109 are one ``make signoff`` of both levels in a fresh clone of 3b9f966: it rebuilt both final DEFs byte for byte (df88122e... and 929c08ca...), and run 108 ended SIGNOFF PASS with 30 checks passed, but the disk filled during the run, so run 109's fault check ended in an error (no space to copy the project) and four of run 108's project checks (clock-tree, idle-power, slvt-share, utilisation) gave no verdict; the run failed, and its build was deleted to free space, so run 109's figures were not kept. Runs 110 and 111 were the same command at d160766, ended by a stop of the machine with no result. Runs 112 and 113 are one ``make signoff`` in a fresh clone of d160766 with an empty build folder and HOME, the release run of release 3.2, and runs 114 and 115 the release bars on those builds. Rows 116 on are releases 2.3 and 3.3, the reset fixes on both levels (runs/19_reset.rst). Runs 116 and 117 were stopped by hand once the RTL under them was superseded, with their slack read from the timing reports; run 119 stopped after its flow, whose figures it gives on the flow's parasitics, and run 122 at the command's electrical check. Runs 120 to 123 judged one level each after the flow built it, with the record written. Runs 124 and 125 are one ``make signoff`` in a fresh clone of 420afef with an empty build folder and HOME, the release run of releases 2.3 and 3.3, and runs 126 and 127 the release bars on those builds. Records of the runs that decided something are
in this folder, one file each.

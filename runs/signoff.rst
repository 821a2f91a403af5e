First whole sign-off
====================

The sign-off command ran every group (``signoff run
signoff/bhola_acq.toml -j 8``) on the routed layout of run
``routed-16-lanes`` (layout of commit d2d27bc, RTL of commit 538364b), in
both modes and at the slow, typical and fast corners. It found two failing
checks. The layout has been changed for the first since, and the second is
not diagnosed yet.

Results
-------

Lines from the run's report, in the order they finished::

    PASS  size         2 of 2 items passed, 59 s
    FAIL  structure    5 of 6 items passed, 64 s
            fail drivers: 8 nets with drivers that can fight not listed under
            [[allow]] what = "drivers": scan_out[0], scan_out[1], ...
    PASS  design       14 of 14 items passed, 79 s
    PASS  crossings    10 of 10 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 488 s
    PASS  electrical   13 of 13 items passed, 488 s
    PASS  equiv        6 of 6 items passed, 489 s
    PASS  placement    4 of 4 items passed, 502 s
    PASS  slack        42 of 42 items passed, 503 s
    PASS  corners      11 of 11 items passed, 504 s
    PASS  bench        15 of 15 items passed, 536 s
    PASS  grid         7 of 7 items passed, 562 s
    PASS  lvs          7 of 7 items passed, 583 s
    PASS  coverage     6 of 6 items passed, 747 s
    PASS  exceptions   3 of 3 items passed, 994 s
    PASS  constrained  19 of 19 items passed, 994 s
    PASS  clocks       16 of 16 items passed, 994 s
    PASS  sdc          21 of 21 items passed, 995 s
    PASS  rtl          7 of 7 items passed, 1140 s
    PASS  power        4 of 4 items passed, 1501 s
    PASS  macros       11 of 11 items passed, 1605 s
    PASS  gatesim      22 of 22 items passed, 1664 s

    PASS  routing      5 of 5 items passed, 1891 s
    PASS  ir           2 of 2 items passed, 1892 s
    FAIL  drc          3 of 5 items passed, 2197 s
            fail rule/M4.S.2: 174 of 'Min. horizontal spacing between M4 : 40nm'
            at (171.39, 85.16) in bhola_acq, ... ; stock blocks have none
            fail rule/M4.W.5: 8 of 'Min. horizontal width of M4 : 44nm'
            at (171.34, 38.51) in bhola_acq, ... ; stock blocks have none
            note: the deck ran on 90 of the die's 450 windows

The mutant, goal, fault and record checks had not finished when this record
was written, so their results are not known from this run. The DRC markers
all lie near x = 171.4 um, along the pin edge of an epoch bank, where the
router meets the macros' M4 pins. Their cause is not yet diagnosed.

Notes that the run printed and that limit what it shows:

* Paths through the SRAMs rest on their typical-only views, so their slack,
  power and IR drop are estimates.
* ``rtl`` compared 171 of 44,588 points by 20,000 random cycles and not by
  proof (the carrier NCO's wiped samples among them).
* ``lvs`` traced the GDS's metal and vias to the cells' pins, since the kit
  has no LVS deck, and the SRAMs only to their pins.
* ``crossings`` took the two ``rst_n`` entries of scheme ``other`` on their
  written reason, without verifying them.

Cause and fix
-------------

Synthesis drives each tied scan output through a buffer from one tie cell.
The stitching stage freed each ``scan_out`` port from that net and joined it
to the last flop of its chain, but left the buffer driving a net that still
carried the port's name. The netlist written from the layout then joined that
net to the port as a second driver. Commit e8988e1 removes the buffers and
the tie cell back to the tie. In the layout rebuilt from it, every
``scan_out`` net has one driver, all eight chains shift correctly
(``make scan-shift``), and routing gives:

=====================  ==================  ===================
figure                 ``routed-16-lanes``  after e8988e1
=====================  ==================  ===================
setup, SS              +44.3 ps            +31.7 ps
hold, FF               +5.1 ps             +5.0 ps
router violations      0                   0
=====================  ==================  ===================

The whole sign-off has not been run again on that layout, so the failing
item stays in ``signoff/pending`` until it is.

Width rules on the power grid's via stacks
==========================================

The whole sign-off ``signoff-run1`` failed DRC on three rules that stock blocks do not break. Every other DRC marker
lay in rules that stock blocks break too:

.. code-block:: text

   fail rule/M5.W.3: 38 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
           at (133.07, 87.99) in bicm, (133.07, 88.05) in bicm, (133.07, 88.53) in bicm and 35 more
   fail rule/M6.W.2: 43 of 'Max. vertical width of M6 : 640nm' at (88.04, 79.91) in bicm, (90.44, 79.91) in bicm ...
   fail rule/M7.W.2: 2971 of 'Max. horizontal width of M7 : 640nm' at (73.36, 39.96) in bicm, (73.36, 40.50) in bicm ...

Cause
-----

pdngen sizes the landing pads of a via stack to its cut array, and fills the crossing of the two layers that it joins
with cuts. Each stack from an M2 rail to a 1.2 um M9 strap had eleven columns, which left M6 and M7 pads 1,172 to
1,194 nm wide. M7 runs vertically, so its pads broke the 640 nm limit at every rail under every strap. Where an M9
strap is clipped to 574 nm, the stack had five columns and an M5 pad of 480 nm, an even multiple of the 24 nm minimum.
Over the SRAMs, each M5 to M8 stack under a 1.6 um M8 strap had fourteen rows and an M6 pad 1,536 nm tall. The first
row of M6 markers is 1 um above the bottom edge of the parity SRAMs, where their first M8 strap lies.

Fix
---

``flow/pdn.tcl`` holds each M2 to M9 stack to four columns, which gives pads of 366 nm on M5 and 374 to 396 nm on M6
and M7. This alone (``flow4-pdn1``) cleared the three rules, but the SRAM stacks were then held to five rows, and the
drop at the parity SRAMs rose from 9.6 to 17.6 mV. The drop at the cells did not change, so the four-column stacks
are not the cause.

In ``flow4-pdn2`` the M8 straps over the SRAMs are 0.6 um wide and repeat every 3.6 um in place of 10.8 um. Five rows
fit under such a strap and leave an M6 pad of 510 nm. Each SRAM now has three times as many stacks as in
``flow4-pdn1``, which is slightly more cuts than under the 1.6 um straps, and its M5 runs to the nearest stack are a
third as long. M8 carries no signals, so the denser straps cost no routing.

Both runs built from synthesis with ``make final BUILD=... THREADS=4`` (276 s and 331 s) and routed with 0 violations.
The checks were ``signoff run signoff/bicm.toml -D build=... --only drc,grid,ir,power,routing`` (1,357 s and 1,185 s
with four jobs).

Results
-------

=====================================  ====================  ====================  ====================
Figure                                 ``signoff-run1``      ``flow4-pdn1``        ``flow4-pdn2``
=====================================  ====================  ====================  ====================
M5.W.3, M6.W.2, M7.W.2 markers         38, 43, 2,971         0, 0, 0               0, 0, 0
markers in rules of stock blocks       144,830 (18 rules)    58,263 (16 rules)     58,122 (14 rules)
static drop, VDD                       9.65 mV, 1.38%        17.6 mV, 2.52%        7.35 mV, 1.05%
static drop, VSS                       8.73 mV, 1.25%        14.5 mV, 2.07%        7.23 mV, 1.03%
worst drop at a cell, VDD and VSS      4.5 and 4.5 mV        4.3 and 4.4 mV        4.7 and 5.5 mV
grid, routing, power                   pass                  pass                  pass
=====================================  ====================  ====================  ====================

The worst drop is at a parity SRAM in every run. The drop rests on 3 mW for each SRAM, so it is an estimate. The
markers in the stock rules fell because the stacks have fewer cuts (V2 to V7 enclosure markers) and no wide M8 pads.

Not covered
-----------

The deck ran on 49 of the die's 242 windows, the same ones in all three runs, and they include the parity SRAMs and
the core rows where the old markers were. ``signoff run ... --only drc --seed 2`` on the ``flow4-pdn2`` layout drew
49 other windows and passed, with 59,741 markers in 14 stock rules, so 98 windows of 242 are checked. The drc items of
the default run failed only on the rows of ``signoff/pending`` that named the three rules, because nothing failed
under them any more. Those rows are now removed. Timing, LVS and the other checks were not run on these layouts.
Both builds took the clock tree hooks as they stood in the working tree, which were being changed at the time.

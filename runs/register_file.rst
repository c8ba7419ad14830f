The 64-bit register file and the trust rule
===========================================

The third review (design review, R19 and R20) widened the candidate register
file's entries from 30 to 64 bits, with every read origin computed before the
write, and gave the row store's labels and errors a use in the trust rule.
The RTL is that of commits 7a5b578 and b5e76aa, the bench that of commit
be2b22d. The counts by unit are in the first-synthesis record.

Layout
------

``make gds`` rebuilt every stage from the new netlist. The floorplan stage
derived a larger outline and region from the synthesized area, as it is
written to:

================================  ======================  ======================
figure                            RTL eda97a5 (run 8)     RTL b5e76aa (run 9)
================================  ======================  ======================
core at the floorplan             157.7 x 121.5 um        161.7 x 124.5 um
die                               162.0 x 125.8 um        166.0 x 128.8 um
utilisation at the floorplan      52.9%                   52.9%
register file region              32.0 x 21.6 um, 3.6%    47.8 x 31.9 um, 7.6%
register file instances           608 (1,705 in fence)    1,212 (4,188 in fence)
placed WNS, hold                  +41.5 ps, -4.3 ps       +31.2 ps, -3.3 ps
routed WNS, hold (flow)           +70.5 ps, +8.6 ps       +34.2 ps, +8.3 ps
cells after routing               23,458                  28,132
area after routing, um2           10,956                  11,661
overflow, router violations       0, 0                    0, 0
================================  ======================  ======================

Global routing had no overflow at any stage.

Register file paths
-------------------

``make register-file-paths`` times, at SS, each leg from the file's read
registers to a window's macros, and the paths into the entries. The same
script was run on both databases:

================================  ===================  ===================
leg (routed, slack in ps)         RTL eda97a5          RTL b5e76aa
================================  ===================  ===================
read registers to F0 generator    +294.3               +689.2
read registers to F1 generator    +220.5               +641.7
read registers to F2 generator    +216.6               +627.7
read registers to F3 generator    +406.5               +670.3
into the macros, worst window     +258.4 (F0)          +242.1 (F0)
into the entries                  +109.2               +60.6
================================  ===================  ===================

F0 and F3 are the farthest windows, 135 um from the region's centre. The clamp
and the move inside the frame now happen before the write, so a read goes
through one select to the generator's stage register, and each read leg gained
about 400 ps. The work moved to the write: the worst path into the entries is
the own entry's, from the input vector register through the clamp, the half
offset, the move inside the frame and the slot add (1,009 ps arrival against
1,070 ps required). The left neighbour's write through port 1 starts from a
register and has more slack. On the placed database the figures are +643 to +705
ps on the read legs and +46.0 ps into the entries.

Sign-off 9
----------

The first layout failed the project's feed point check: the taller core now
covers the VDD array's row at y = 125 um, and the sign-off configuration fed
only the rows at 25 and 75 um::

    FAULT VDD has no feed point at (27.16, 125.0)
    CHECK FAIL feed_points: VDD has no feed point at (27.16, 125.0) (and 2 more)

The three points were added to ``[power]``. The shift mode's scan ports then
took their tester budgets (design review, R21), and the whole run
``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 226 s
    PASS  ir           2 of 2 items passed, 1220 s
    PASS  mutants      2 of 2 items passed, 1423 s
    SIGNOFF PASS cheddar_occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ==================  ==================
figure                                sign-off 8          sign-off 9
====================================  ==================  ==================
setup at SS                           +79.3 ps            +35.9 ps
hold at FF                            +6.5 ps             +7.0 ps
static drop VDD, VSS                  2.40%, 1.73%        2.43%, 2.50%
power                                 56.0 mW             56.7 mW
mutants, all and control              90%, 80%            93%, 80%
coverage, lines and branches          100%, 100%          100%, 100%
logic cells                           20,035              23,269
exceptions                            28                  20
====================================  ==================  ==================

The worst setup path is still the fill port's ``fill_valid`` into
``u_fill.inner_columns``: the 490 ps budget counts from the mean clock
arrival at the registers, which rose from about 218 to 240 ps with 1,000
more flops on the tree, while the endpoint's own clock arrives at 214 ps. The
path has 295 ps of logic behind the port, a hold buffer of 33 ps among it. It
passes, so nothing was changed.

The VSS drop grew from 1.73% to 2.50%. Its peak is at the top edge
(145.4, 126.4 um), 26 um from the nearest VSS row of the array at y = 100 um,
where the core is now 3 um taller. It is within the 3% limit.

The project's own checks passed on the same build: clock insertion 277.1 ps
and skew 34.9 ps at SS (166.2 ps and 26.8 ps at FF), SLVT 1.6%, region 7.6% of
the core and 8.0 um from the SAD lanes, feed points, scan shift through every
chain and the four-state reset check. ``make check-views`` passed on the views
of this layout, with a setup slack from the standalone constraints of 34.0 ps
against sign-off's 35.9 ps.

Sign-off 10 ran the same layout with the final bench of the third review
(commit 9a2bc12: the seeds, the wait at L and the trust frames at each frame
boundary). It gave SIGNOFF PASS with the same layout figures, coverage
100% and 100%, and mutants 93% and 85% (28 of 30, 17 of 20). Its survivors
and the internal checks that catch four of them are in the mutant record.

Not checked here: a bench at E = 12 or 14 (the RTL was only linted there), and
the power of the new TRUST path under ``ENABLE`` set, since the workload that
gives the activity runs with it clear.

Release 1.0
===========

Release 1.0 is commit a67740f: the RTL of commit b5e76aa (64-bit register file
entries and the trust rule), the bench of commit 9a2bc12, and the constraints,
flow, views and notes of the third review. RTL freeze was declared at commit
9641a2b, and after it the RTL changed only for review findings: the fill order
(design review, R11, commit eda97a5), and the 64-bit entries with the trust
rule that reads the row store's labels and errors (R19 and R20, commits
7a5b578 and b5e76aa).

The release was cloned afresh, beside the locked limits, into a new folder, and
built there with an empty ``build/``:

.. code-block:: text

   make signoff THREADS=8     # every stage to the GDS, the whole sign-off, the project's checks
   make views
   make check-views

All three exited 0, in 34 min 5 s, 59 s and 66 s. The routed DEF is the one
that sign-off runs 9 and 10 passed (sha256 2407a0091b2e), and the sign-off's
``record`` check found the run's figures equal to those in
``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cheddar_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ===========================================
figure                      result
==========================  ===========================================
setup, func                 +35.9 ps at SS (TT +130.2, FF +181.6)
hold, func                  +7.0 ps at FF (TT +12.7, SS +22.3)
setup and hold, shift       +3,861 ps at SS, +8.1 ps at FF
static drop                 2.43% VDD, 2.50% VSS (17.5 mV), at 56.7 mW
routing, DRC, LVS           0 violations, clean, clean
coverage                    100% of lines, 100% of branches
mutants                     93% of 30, 85% of 20 in control
logic cells                 23,269 (28,132 cells placed)
==========================  ===========================================

The project's checks then passed: ``checks passed: floorplan scan reset clock
slvt region feeds``, with clock insertion 277.1 ps and skew 34.9 ps at SS
(166.2 ps and 26.8 ps at FF), SLVT 1.6%, and the register file's fence at 7.6%
of the core. Sign-off's own skew figure was 23.0 ps.

Views
-----

``make views`` wrote the GDS, the LEF abstract, Liberty models at SS, TT and
FF, the netlist, SPEF at each corner and the standalone ``func`` and ``shift``
constraints. ``make check-views`` passed on them:

.. code-block:: text

   ports: LEF, netlist, Liberty SS, Liberty FF, func SDC, shift SDC each name 27 ports
   outline: abstract 165.996 x 128.79 um, routed die 165.996 x 128.790 um
   route trial: 298 nets on a top of 183.28 x 146.07 um, 298 routed pin to pin, 0 into the obstruction, 0 violations from the router
   setup at SS by the models: 207 port bits, least margin 37.8 ps at fill_valid (clk)
   hold at FF by the models: 207 port bits, least margin 8.7 ps at hwdata[25] (hclk)
   setup at SS from the func SDC, netlist and SPEF: 34.0 ps at u_fill.inner_columns[3]$_SDFFE_PP0P_, sign-off 35.9 ps
   CHECK PASS views

Not covered by this run: the bench's internal checks (``make bench-internal``,
which CI runs), a bench at entry counts 12 and 14, and routing of the abstract
with any tool but the layout tool and OpenROAD.

ECO hold bound: the third change to the ECO's hold estimate
===========================================================

The ECO's expected hold slack misses the next extraction on endpoints whose nets it routes again (``2026-12-21-eco-hold-estimate.rst``). The aim is that every endpoint that an ECO round touches comes out within 10 ps of its expectation. Two changes to the estimate were made before: the launch of port paths, and the stage gain with the extracted slew. Both were tried in trial rounds. This record covers the third, which the earlier record named as the next step and had not tried: each net in front of a new cell is judged without its coupling capacitance.

Change
------

``flow/eco_hold_bound.tcl`` and ``flow/eco_spef_nets.py``, switched on by ``ECO_HOLD_BOUND=1``. The release flow leaves them off, so main still builds release 1.0's layout.

- The bound is measured before the ECO changes anything. Reading a SPEF file in OpenROAD replaces the parasitics of every net. A first version read a SPEF of only the chosen nets after repair, and its own check stopped it: worst hold at fast read -0.2769 ns after the extraction was put back, against -0.0910 ns before (``FLW-0916``).
- The step takes every register endpoint within 0.15 ns of hold slack at fast, which is the 0.05 ns margin plus 0.1 ns. For each endpoint it takes the net that feeds it. It writes a copy of the fast extraction in which those nets have no capacitor between two nodes, and their totals are lowered to match. It reads the copy and takes each register pin's hold slack on those nets. It then reads the extraction again, and it stops with an error unless the worst hold and every pin read as they did before, to 0.1 ps. A pin's loss is its slack on the extraction less its slack without coupling, and is at least 0.
- The hold step (``flow/eco_hold_cells.tcl``) subtracts the loss from the slack of every endpoint that gets a cell, and of every other register pin on its net. A pin on such a net that the bound puts under the margin gets a cell of its own. Nets that an earlier step of the ECO changed carry an estimate rather than the extraction, and their pins get no bound. The log counts them.
- The Makefile target ``eco-bound-trial`` runs the first ECO round on the routed ``base`` variant with the bound as the variant ``ecobound``. It then runs sign-off's extraction of that variant and ``scripts/eco_hold_compare.py`` on it.

With the bound off, the ECO follows the same path as in release 1.0 (commit bac0ac1). Two things on that path changed. The test of whether a net changed moved into its own procedure, ``eco_net_changed`` in ``flow/eco_nets.tcl``, which ``eco_unroute_changed`` and the bound both call. The expected-slack table now keeps the extracted and the bounded slack apart, and the two are equal when the bound is off. No ECO round has been run with the bound off since this change. The trial ran the new procedure with the bound on and routed 2,006 nets again, against 2,004 in the release's round, which had two fewer cells.

What the bound does not cover: the new route's wires can couple to other nets and slow them down or speed them up. Cells that the legaliser moves take their nets with them when they are routed again. Neither is known before the route.

Trial
-----

``make NUM_CORES=4 eco-bound-trial`` in a second clone of main with these changes (not committed then), on the build of the release run (``2026-12-22-release-1.0.rst``, fifth start), beside it, 17:52 to 20:01 UTC on 2026-12-22. Its ``base`` variant and extraction are release 1.0's. Its ``make`` was held stopped from 19:27 to 19:43 UTC while the release's sign-off step ran, so that the trial's extraction could not overlap it.

From the round's log::

    ECO hold bound: 2791 nets within 0.150 ns, 3065 register pins on them, largest loss 0.0765 ns without coupling
    ECO hold bound: 0 pins on nets changed by an earlier step, 0 endpoints without a bound
    ECO hold bound: 2 more endpoints under the margin, 75 in all
    ECO hold: 75 delay cells, 0 endpoints still under the margin
    ECO: 2006 nets to route again

Against the release's first round on the same database, the bound added two cells, at ``u_outer.g_buffer[1].u_window.g_row[26].contents[23]`` and ``g_row[27].contents[23]``. Both had been neighbours on a cut net. It chose a slower cell at nine endpoints, for example ``sg13g2_dlygate4sd3_1`` in place of ``sg13g2_dlygate4sd2_1`` at ``u_llr_b0.request_addr[8]``, and ``sg13g2_dlygate4sd1_1`` in place of ``sg13g2_buf_1`` at ``u_llr_b0.u_sram.dout[47]``. The antenna buffer step placed one buffer on ``_137735_/B``, as in the release. The extraction passed 3 of 3.

Each round's expectations, compared with the extraction of its result (81 endpoints in each; the difference is the extracted slack less the expected slack, in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - release, first round (bound off)
     - trial (bound on)
   * - more than 10 ps below the expectation
     - 26, the worst -29.7 (``u_llr_b0.u_sram.dout[47]``)
     - 5, the worst -12.0 (``u_outer.g_buffer[0].u_window.g_row[22].contents[18]``)
   * - within 10 ps
     - 54
     - 64
   * - more than 10 ps above
     - 1, +57.5
     - 12, the largest +59.3 (``u_chbuf.g_macro[1].u_sram.dout[1]``)
   * - median
     - -5.8
     - +1.6
   * - worst hold at fast after the round, every mode
     - +0.0409 ns, from ports +0.0567 ns
     - +0.0409 ns, from ports +0.0565 ns

The worst hold after either round is at ``u_inner.u_forward_gamma.apriori_first_base[2]``, which got no cell, so the second round repairs it in both flows. The five that remain below are 10.2 to 12.0 ps under their expectation. They fit the two effects that the bound leaves out. The bound is pessimistic where a new route keeps its neighbours, which the 12 endpoints above show. The figures come from a single first round, and no second round or sign-off run was made on the ``ecobound`` variant.

Result
------

The third change also misses the aim of 10 ps, but by less: 5 of 81 endpoints below it, the worst 12.0 ps below, against 26 and 29.7 ps without it. The README lists this as a weakness with these figures. What limits the estimate is the coupling of the new routes, which is known only after routing. The next step, not tried, would time each touched endpoint on the ECO's own extraction of the routed round before the database is written. Release 1.0 was built with the bound off, and its hold at fast is +0.049 ns after the second round. Turning the bound on changes the layout, so it waits for a later release.

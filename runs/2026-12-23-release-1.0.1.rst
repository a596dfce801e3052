Release 1.0.1: a plain environment and a rebuild that differs
=============================================================

Release 1.0 was tried again as a new user would, from a fresh clone of ee102a3 under ``env -i`` with the system's standard PATH, an empty HOME and no standard input, on another machine of the same kind. The block closed there with figures close to the release's, but ``make signoff`` stopped in ``handoff-views`` with exit 2, and with that step run by hand, sign-off's ``rebuilt`` check failed on the LEF and the three Liberty models. This record gives the cause of each and what changed.

The plain environment
---------------------

The Makefile ran ``$(PYTHON_EXE) scripts/handoff_gds.py``, and the same for the ECO comparison and the layout picture. ``PYTHON_EXE`` had no default, so in a plain environment make tried to run the script itself, and it had no run bit::

    make[1]: scripts/handoff_gds.py: Permission denied
    make[1]: *** [Makefile:308: handoff-views] Error 127

Release 1.0's run script had given ``PYTHON_EXE`` and a longer PATH, which its record did not say (``2026-12-22-release-1.0.rst``, section Environment and stage hashes of the fifth start).

The Makefile now finds a Python 3 with the ``klayout`` module by itself: the first of ``python3`` on the PATH and ``/opt/eda/bin/python3`` that imports ``klayout.db``. ``PYTHON_EXE`` in the environment or on the command line overrides it, and it is exported to the scripts and to the flow. Where none is found, a target that needs it stops with ``no Python 3 with the klayout module found: set PYTHON_EXE to one``, which ``make PYTHON_EXE= handoff-views`` shows. Every committed script with a ``#!`` line now has its run bit, the shell scripts are run by it, and the Python scripts are run through the interpreter that the Makefile names. The README's Tools section gives the environment that the build needs.

The rebuild that differs
------------------------

The other machine's stage outputs matched release 1.0's up to ``4_cts.odb`` (5803132d) and differed from ``5_1_grt.odb`` on. To find which difference matters, we ran the global route stage (``do-5_1_grt``) again on this machine from the release's own ``4_cts.odb``, in fresh clones under ``env -i`` with the standard PATH, three times side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - CPUs visible, threads
     - ``5_1_grt.odb``
     - Placement and netlist (DEF)
     - Global route guides
   * - Release 1.0
     - 15, 8
     - 5e080b34
     - cf9d9c7b
     - 0b6a8905
   * - a
     - 15, 8
     - c6ad4410
     - cf9d9c7b
     - 4e54caea, 3 nets differ
   * - b
     - 4 (``taskset``), 8
     - 084d5bd1
     - cf9d9c7b
     - 8ccb5149, 1 net differs
   * - c
     - 3 (``taskset``), 3
     - 3d257c65
     - cf9d9c7b
     - 8ccb5149, 1 net differs
   * - Other machine
     - not known, 8
     - 7b8a9f02
     - not known
     - not known

The four logs are the same line for line, apart from run times and the thread count, so the repair in the stage made the same changes each time, and the DEF written from each database is the same. What differs is the stored global route of one to three of the 86,630 nets (for example ``net26555``, whose Metal2 to Metal4 guides move by one GCell row). So this stage gives a different database from the same input on the same machine, run to run, but only in guides.

Those guides do not reach the routed block. The route stage routes every net again with CUGR before detailed routing (``flow/route_prepare.tcl``). CUGR run on its own three times on the release's ``5_1_grt.odb``, three times more under ``setarch -R``, and once on run c's database gave the same guides every time (f3030f3e). Detailed routing (``do-5_2_route``) of the release's ``5_1_grt.odb`` then gave the release's ``5_2_route.odb`` exactly (b561b882), both with all 15 CPUs visible and with 7 (``taskset -c 8-14``), at eight threads. Its log matched the release's line for line, with 37, 1 and 0 violations in the three optimization iterations.

A fourth global route run (d), with glibc's AVX, AVX2 and FMA code paths turned off through ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``, gave run a's database exactly (c6ad4410), with the same log. We did not check whether the tools' own code honours that setting, so this says only that glibc's dispatch did not change the stage here.

The database files carry more than the layout. From the global route stage on, an ``.odb`` also holds the stored global routes, which differ from run to run here as shown above. The release 1.0.1 run itself shows it: its ``5_1_grt.odb``, ``5_2_route.odb`` and ``5_route.odb`` differ from release 1.0's (c6ad4410, 3293b4f0 and 03cb1d53 against 5e080b34, b561b882 and fe8c5571), and its ``6_final.def`` is release 1.0's exactly (daeba841). So a differing ``.odb`` hash from global route on says nothing by itself, and the DEF is what compares layouts. The other machine's ``6_final.def`` (7df0a144) is the one real difference in its table, and the stage where its layout first moved is not known.

So on this machine the flow reproduces release 1.0's routed block from identical inputs, and the visible CPU count does not change it. The other machine started from the same ``4_cts.odb`` (identical input) and came out with another ``5_route.odb`` (4de8ac7b against fe8c5571), which gives another final layout (7df0a144 against daeba841) and other views. Neither the environment nor the thread count explains that. The project pins the thread count (eight), its run had neither a thread setting nor a Python of its own in the flow stages, and its placement through ``4_cts`` came out the same. We conclude that the tools give different results on different hosts from identical inputs, and we could not reproduce the other machine's result here.

What the project does about it:

- ``make stage-hashes`` writes the MD5 of every stage's output in every variant to ``build/flow/stage-hashes.tsv``, and ``make signoff`` runs it once the final variant is built. A release record gives its table, so a rebuild can be compared stage by stage.
- The README and the integration notes say that the committed views are those of the release build, and that a rebuild on another host closes with its own figures but gives other views, so that sign-off's ``rebuilt`` check fails there. This stays a listed weakness.

Not done: we had no other host, so the other machine's result was not reproduced, and the mechanism inside the tools (for example a code path that depends on the CPU's instruction set) was not found.

The release run
---------------

``make signoff SIGNOFF_FLAGS="--release"`` in a fresh clone of commit 91fdc02, then ``make handoff`` in the same clone, both under ``env -i`` with exactly this environment and no standard input::

    PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin
    HOME=/var/cache/ppmrx-rel5/home     (an empty folder)

The Makefile found ``/usr/bin/python3`` for ``PYTHON_EXE`` by itself. The run started at 02:07 UTC on 2026-12-23 with eight threads, in ``/var/cache/ppmrx-rel5`` beside a link to the shared folder, so that sign-off's lock check had something to compare. Its log is ``signoff.log`` of the run folder, which is a build folder and is not committed. Trials for release 1.1 ran beside it with four threads or fewer, and at the sign-off step the machine's available memory fell to 12 GB.

Stage hashes that ``make stage-hashes`` wrote in the run (first eight hex digits):

.. list-table::
   :header-rows: 1

   * - Variant
     - File
     - Release 1.0.1
     - Release 1.0
   * - ``base``
     - ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``
     - b52a3cbc, 6b67d570, ad7611f0
     - the same
   * - ``base``
     - ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``
     - 480d356f, efa55a99, 5803132d
     - the same
   * - ``base``
     - ``5_1_grt.odb``, ``5_2_route.odb``, ``5_route.odb``, ``6_final.odb``
     - c6ad4410, 3293b4f0, 03cb1d53, 38ee51db
     - 5e080b34, b561b882, fe8c5571, ab711ecf
   * - ``base``
     - ``6_final.v``, ``6_final.def``
     - 0b45124e, daeba841
     - the same
   * - ``eco``
     - ``5_route.odb``, ``6_final.odb``
     - 17f8c676, cbad0bc0
     - 06a3869c, dd57bdc6
   * - ``eco``
     - ``6_final.v``, ``6_final.def``
     - d3e724d9, 86d1205c
     - the same
   * - ``eco2``
     - ``5_route.odb``, ``6_final.odb``
     - 37a48e7d, 2094f248
     - 450500ac, a539e34b
   * - ``eco2``
     - ``6_final.v``, ``6_final.def``
     - ec67ee87, 69307a07
     - the same

Every netlist and every DEF of the three variants is release 1.0's. The databases from global route on differ only in what they store besides the layout, as found above.

The sign-off step, ``signoff run signoff/ppmrx.toml --release -D work=build/flow``, ended::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults

Its figures are release 1.0's: setup +0.633 ns at slow in ``func``, ``capture``, ``bist`` and ``jtag`` and +2.800 ns in ``shift``, hold +0.0489 ns at fast in every mode, 154.67 mW with IR 0.95% (11.3 mV) on the decoding workload, DRC 0, LVS 11 of 11, antenna 1 of 1 on ``eco2``. The record check compared every figure with ``runs/signoff.csv`` and passed 22 of 22. The bench took 19.9 s of simulation (``rtl_simulation_s``) against 28.6 s in release 1.0. Sign-off also gave ``clock_latency_ns`` 4.342 ns and ``clock_skew_ns`` 0.679 ns for this layout.

The project checks in the same run gave release 1.0's results:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/ppmrx_bist.toml --only power,ir``
     - ``PASS power 5 of 5``, ``PASS ir 2 of 2``: 140.15 mW, 0.88% (10.6 mV)
   * - ``make eco-compare``, ``make eco2-compare``
     - The same listed misses: 81 endpoints, largest disagreement +57.5 ps, worst hold at fast +0.041 ns; then 13 endpoints, -14.3 ps, +0.049 ns
   * - ``make final-figures``
     - utilization 56.8%, 968 hold buffers (0.87%), 765 spare cells (0.49%, 435 north and 330 south)
   * - ``make shift-sim``, ``make shift-sim-bad``
     - ``SHIFT PASS`` through 8 chains; ``BREAK CHECK PASS``
   * - ``make check-stil``, ``make check-stil-bad``
     - ``STIL CHECK PASS``; both broken copies fail
   * - ``make check-handoff``, ``make check-handoff-bad``
     - LEF check pass; the models agree with flat timing within 2.2, 1.9 and 1.0 ps over 670 arcs; both broken views fail
   * - ``make test-procedures``, ``make test-procedures-bad``
     - ``PROCEDURES PASS`` (3,081 TCK cycles, 177 TDO bits compared); the planted fault fails both replays
   * - ``make reset-check``, ``make pause-check``
     - 8 passed, 0 failed; ``PAUSE PASS``, 3 of 3
   * - ``make signoff``
     - exit 0 at 06:20 UTC
   * - ``make handoff``
     - exit 0 at 06:23 UTC, manifest of 28 files for commit 91fdc02; ``git status`` clean afterwards, so the committed views came out byte for byte

Release 1.0.1 therefore closes the release bar in the plain environment that the README names. The other machine's differing layout stays a listed weakness: its cause is the tools' result on another host, which we could not reproduce here.

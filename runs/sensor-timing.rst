Sensor interface timing
=======================

The thermal sensor talks to ``sensor_if`` on ``clk_reg`` (10 ns). It drives
``code[11:0]`` and ``valid`` into the capture registers ``code_value`` and
``code_fresh``, and takes ``sel[3:0]`` from the ``sensor_sel`` registers.
``make sensor-timing`` times every one of these pins on the routed design of
the whole sign-off run, and ``runs/sensor-timing.txt`` is its output for the
run of commit 0b1649c, which the figures below come from. The report was first
written and cross-checked on the run of commit f729f48. Each pin gets its worst setup and hold path with arrival,
requirement and slack at SS, TT and FF.

What was run
------------

OpenSTA (``sta``, 2 threads) read the run's ``layout/final.v`` and
``parasitics/<corner>.spef``, one session a corner, with the kit's Liberty of
that corner (AO, INVBUF, OA, SEQ and SIMPLE in RVT, LVT and SLVT), the kit's
``fakeram_256x128`` and ``fakeregfile_32x46`` views and the sensor's view of
the corner. The constraints are ``constraints/ackee_dir_func.sdc``, read with
``::clock_tree_built`` set, and every clock is propagated. The report checks
that the SDC and the three sensor views are the files that the run used (by
their hashes in the run's ``report.json``). The run extracts parasitics once,
so its three SPEF files are the same and the corners differ in their Liberty
only. The three sessions took about 4 minutes.

Assumptions
-----------

The sensor's figures come from its Liberty views (``views/README.rst``). Two
of them are the analog team's, from the requirements, and the project chose
the rest:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source and reason
   * - ``clk`` to ``code`` and ``valid``, late (setup)
     - 3.5 ns + 0.5 x clock transition + 8 ps/fF x load
     - requirements ("valid 3.5 ns after the clock at its pins"); the growth
       with load is ours, as a weak driver would show it
   * - ``sel`` setup to ``clk``
     - 2 ns
     - requirements
   * - ``clk`` to ``code`` and ``valid``, early (hold)
     - 0 ns
     - ours, since no minimum is given and the outputs may then change at
       the clock edge itself
   * - ``sel`` hold to ``clk``
     - 200 ps
     - ours, since none is given, and 200 ps costs only a few delay cells on
       four nets
   * - corners
     - the same figures at SS, TT and FF
     - ours, since the analog team gives one figure for each

Note that the SDC's 5% late derate applies to the sensor's arcs too, so the
late clock-to-output counts as about 3.7 ns (``clk`` to ``valid`` is
3697.95 ps on the worst SS setup path), and the early one stays 0. The clock
uncertainty of ``clk_reg`` (300 ps setup, 8 ps hold) applies as usual.

Results
-------

Worst slack in ps, from ``runs/sensor-timing.txt``:

.. list-table::
   :header-rows: 1

   * - Pins
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``valid``, ``code``
     - 5412.0
     - 225.3
     - 5570.9
     - 172.1
     - 5661.4
     - 138.5
   * - ``sel``
     - 6934.0
     - 363.2
     - 7185.6
     - 178.9
     - 7327.6
     - 72.2

Every pin meets setup and hold at every corner. The tightest figure is the
``sel[2]`` hold at FF, 72.2 ps over the chosen 200 ps, so the interface
would still hold a real ``sel`` hold requirement of up to about 270 ps. The
outputs hold 138.5 ps at FF against an early clock-to-output of 0, and setup
leaves more than 5.4 ns everywhere.

Cross-check
-----------

The report compares its worst ``valid`` setup path with the first sensor
path of the run's own ``timing/func/<corner>/setup.rpt``. They are the same
path at all three corners, with the same slack to the report's 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Path
     - Here
     - Sign-off
   * - SS
     - ``u_sensor/valid`` to ``code_fresh``
     - 5411.983 ps
     - 5.4120 ns
   * - TT
     - ``u_sensor/valid`` to ``code_fresh``
     - 5570.892 ps
     - 5.5709 ns
   * - FF
     - ``u_sensor/valid`` to ``code_fresh``
     - 5661.434 ps
     - 5.6614 ns

The run's setup reports hold no ``sel`` path and its hold reports no sensor
path at all, since their slack is far from the worst. On the run of commit
f729f48 the four ``sel`` hold slacks at FF were also compared by hand with
the run's per-endpoint table (``timing/func/FF/sta.tsv``, 70.438 to 85.986 ps)
and were equal; that comparison was not repeated on the run of commit 0b1649c.

Unchecked
---------

The sensor's views are a model of the requirements' two figures, not of the
sensor itself, so every hold figure here depends on our 0 ns and 200 ps.
Only functional mode was timed. The shift mode's timing of the same pins is
in sign-off only.

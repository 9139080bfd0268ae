Static drop at the sensor's supply pins
=======================================

The thermal sensor takes its supply through twelve M5 stripes, six ``VDD``
and six ``VSS``, 0.504 um wide and the full 24 um high, that the M6 straps
cross. The requirements allow 1% of the SS supply (6.3 mV of 0.63 V) at the
sensor's pins. ``make sensor-ir`` lists every stripe with the solver's node
on it, its current, voltage and drop, beside the worst drop of each rail,
from the voltage and current maps of the whole sign-off run.
``runs/sensor-ir.txt`` is its output for the run of commit 0b1649c, which
the table below comes from. The solver's behaviour was worked out on the run
of commit f729f48.

What the solver does with the sensor's current
----------------------------------------------

Sign-off's solver script (``ir/VDD.tcl``) gives ``u_sensor`` 1.26 mW, the
specification's macro budget plus 2.5 nW of pin switching from the power
run, and solves the grid at 0.63 V with the instance powers of the workload
run (activity from 694 to 3694 ns). OpenROAD's power grid analyzer turns that
into 2.000 mA and draws it at one node a supply terminal. That node is not on
any metal. It sits at the mean of the terminal's pin shape centres, which is
(92.646, 27.12) for ``VDD`` and (93.606, 27.12) for ``VSS``, between the two
groups of stripes, and the analyzer labels it with its lowest routing layer,
M1. It is tied by 1 mOhm to one node of every pin shape, the node at the
shape's centre, or the grid node that the centre was merged into, since the
analyzer merges nodes closer than its minimum node pitch. On the ``VDD``
stripes that is the centre itself (y = 27.12). The ``VSS`` stripes have no
node at their centre in the current map, and the one that carries the
sensor's current is the landing of the M6 via 0.221 um below it
(y = 26.899).

The voltage map holds one row for each instance terminal, and only those, so
the sensor's row (``u_sensor,VDD,M1,92.6460,27.1200,0.629127``) is that
terminal node. The current map gives the stripe nodes and the currents that
meet there (0.29 to 0.37 mA a stripe), but no voltages. With the 1 mOhm tie,
each stripe node lies within 0.4 uV of the row, under the map's 1 uV, so the
row's figure is the figure at every stripe's node. The stripe currents add up
to the sensor's 2.000 mA for both nets, so all of it passes through these
nodes. How the current would spread inside the sensor is not modelled.

Results
-------

.. list-table::
   :header-rows: 1

   * - Net
     - Pin shapes
     - Drop at every shape
     - Bar
     - Worst drop of the rail
   * - ``VDD``
     - 6 on M5
     - 0.873 mV (0.14%)
     - 6.3 mV
     - 10.738 mV (1.70%) at ``g_head[1].u_snoop_queue.u_ram.u_macro``
   * - ``VSS``
     - 6 on M5
     - 0.707 mV (0.11%)
     - 6.3 mV
     - 9.764 mV (1.55%) at ``g_head[2].u_snoop_queue.u_ram.u_macro``

Every shape is well within 1%.

The own check
-------------

``scripts/check_sensor_ir`` read the same row and so the right figure, but it
described it as "the terminal's node (92.646, 27.12) on M1", and it accepted
the row wherever it lay inside the sensor's outline. It also took any map row
on M5 over a pin shape, which the solver never writes. A map of an earlier
placement thus passed as long as its sensor row fell inside today's outline.
The check now requires the row at the terminal node of the DEF's pin shapes
(within 1.5 nm) and fails otherwise, and it names the node as the one that
joins the six M5 shapes. A new bad case, ``tests/cases/check_sensor_ir_stale``,
has the maps of a sensor 0.108 um further east, and ``make
check-sensor-ir-selftest`` runs it beside the old one.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - run of commit f729f48
     - PASS, ``VDD`` 0.87 mV and ``VSS`` 0.71 mV "at the terminal's node ...
       on M1"
     - PASS, the same drops "at the terminal node (92.646, 27.12) that joins
       the 6 M5 pin shapes"
   * - ``check_sensor_ir_bad`` (``VDD`` 8.8 mV)
     - FAIL, with ``VSS`` read at 4.50 mV from an M5 row over a stripe
     - FAIL, with ``VSS`` read at 3.10 mV from its terminal row
   * - ``check_sensor_ir_stale``
     - PASS, 0.87 mV and 0.70 mV
     - FAIL, "the map's row lies at (92.754, 27.12) on M1, not at (92.6460,
       27.1200)"

Unchecked
---------

The figures rest on the solver's model of the sensor as one current sink a
net. The drop along a stripe inside the sensor, and any grid inside it, are
not in the maps. The worst rail drops come from the voltage map's terminal
rows, and the solver's own worst over all its nodes (10.7 and 9.8 mV)
agrees with them.

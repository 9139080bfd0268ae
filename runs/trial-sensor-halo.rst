Rows under the sensor's halo
============================

On the same flow trial, detailed placement stopped with
``[ERROR DPL-0033] detailed placement checks failed``. The 226 cells it
named were end caps (``PHY_EDGE_ROW_44_4_Left`` and so on) beside the
sensor. The tap step cuts rows only by ``MACRO_ROWS_HALO_X/Y`` (1.08 um)
around every macro, so it placed end caps inside the 5 um placement blockage
of the sensor's halo.

Fix: ``flow/macro_place.tcl`` also gives the sensor an instance halo of 5 um
on every side, which the tap step honours, so the rows stop at the edge of
the keep-out and the blockage holds nothing. The next run placed without
errors, with no cell inside the halo (``scripts/check_floorplan``: "sensor
halo: placement blockage covers the 5 um halo, 0 cells inside").

Maragheh-NS earlier ECOs
========================

The scripts here changed earlier releases' routed databases. The current layouts do not need them,
and neither the build nor CI runs them: each runs at the commit named below, with the lock of its
time.

.. list-table::
   :header-rows: 1

   * - script
     - what it changed
     - runs at
   * - ``maragheh_ns/pins_on_wall.tcl``
     - Release 1.1's metal-only ECO of release 1.0's routed top: it moves the 515 sample stream pins
       onto the notch wall, steps the notch's obstruction back 72 nm from the wall in the pin band on
       the pin layers, and reroutes the sample nets. The current floorplan puts those pins on the
       wall and needs no ECO.
     - commit 9ee2ea9, ``make top-eco`` (after ``make top-final``)

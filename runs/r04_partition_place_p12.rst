r04: partition placement at 12 pending entries
==============================================

``make abstract-partition report-partition`` after r01's two changes, in the
same core of 118.4 x 99.9 um. The picture ``doc/images/arw_partition_place.png``
is drawn from this database by ``scripts/placement_dump.tcl`` and
``scripts/layout_picture.py``.

::

    total                                     21701
    utilization 50.0%, 5920 of 11830 um2
    vt L     3355  15.5%
    vt R    18342  84.5%
    worst slack max 146.34
    tns max 0.00
    worst slack min -0.06

The partition now sits 299 cells below its planned 22,000, and setup has
146 ps of margin at placement with ideal clocks. The hold figure comes before
hold repair. Scan flip-flops are not in this run. The utilization is below
the 53% target because the core was kept from r01; the core is derived
again when scan is in, since the scan flip-flops add area.

lane-place-2 and stream-place-2: partitions on the throughput-fixed RTL
=======================================================================

Both partitions were synthesized and placed again on commit ``37c6bf7``, which
adds ten save credits and the third reload (``bench-2``). The stream unit grew
by about 1,300 flops of save buffering and the interleave's parallel adds.

===================  ==============  ==============  ==============  ==============
figure               lane-place-1    lane-place-2    stream-place-1  stream-place-2
===================  ==============  ==============  ==============  ==============
synthesized cells    51,182          54,600          63,235          71,298
flops                11,448          12,430          12,399          13,709
placed cells         52,488          53,067          64,523          71,051
core (um)            263.4 x 95.0    264.9 x 95.0    225.3 x 95.0    243.2 x 95.0
utilization          46.0%           45.8%           50.7%           50.4%
SLVT share           8.0%            9.0%            6.5%            8.8%
setup WNS (ps)       -12.2           -12.7           -14.2           +1.4
setup TNS (ps)       -12.2           -12.7           -50.4           0.0
floorplan check      29 of 29        29 of 29        32 of 32        32 of 32
===================  ==============  ==============  ==============  ==============

Timing is at the slow corner with scan flops, clock gates, 5% OCV, 10% on the
macros and the uncertainty, with ideal clocks, from the flow's own report
(``place_report.txt``). The lane still misses only at ``sv_valid``
(``lane-place-1``). The stream unit's worst endpoints are now the W slice's
data register and a distributor FIFO entry, with 1.4 and 2.2 ps to spare.

Neither level has had its clock tree built or been routed, and hold was not
looked at. The stream unit's global route was not repeated on this database.

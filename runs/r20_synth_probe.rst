r20: ABC's delay script, judged at placement
============================================

The tools' notes give ``ABC_AREA = 1`` (whose script maps for delay) as
the synthesis lever on ASAP7. The grade's sources were synthesized with it
and placed with the grade's flow (variant ``fast_abc``, the flow's own
targets at four threads, not a stage of ``make signoff``), and both
placements were timed with ideal clocks and placement parasitics at SS:

===========================  ==============  ==============
figure                       stock (r19)     ABC_AREA = 1
===========================  ==============  ==============
synthesized cells            94,780          94,558 in ccp
area of ``ccp`` (um2)        18,277.1        19,494.2
area with banks (um2)        20,698.2        21,969.8
worst setup at placement     -104.5 ps       -137.6 ps
failing endpoints            493             637
TNS                          -20,705 ps      -23,276 ps
===========================  ==============  ==============

The delay script gave 6.1% more area and a worse placement, so the grade
keeps the stock synthesis. The placed database was not taken further.

.. ----------------------------------------------------------------------------
.. runs.rst    table of the layout runs
.. ----------------------------------------------------------------------------

==============
csi2_pec runs
==============

Each run below was made from a clean build of the commit named. Slack is
from the flow's own timing at the slow corner (1.08 V, 125 C) with 5 %
derates and the specification's uncertainty. Before the clock tree, clocks
are ideal and hold is shown for reference only. Area is the standard-cell
area without macros and fill.

====  =========  ==========  ========  ==========  =========  ========  =====  ===========
Run   Commit     Stage       WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)
====  =========  ==========  ========  ==========  =========  ========  =====  ===========
P1    2fd59a8+   placement   -1.23     -458.6      n/a        n/a       n/a    484,918
P3    d1b85c6    placement   0.00      0.00        -0.61      n/a       n/a    528,961
====  =========  ==========  ========  ==========  =========  ========  =====  ===========

The record of each run that decided something is listed below.

=====  ==================================================================
Run    Record
=====  ==================================================================
P1-P3  first placement, crossing fix and deskew depth (p1_first_placement)
=====  ==================================================================

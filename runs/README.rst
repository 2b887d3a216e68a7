Runs
====

One row for each run that reached a stage worth recording. Setup and hold figures are the
worst slack at the slow (SS) and fast (FF) corners as the flow reports them at that stage;
before the clock tree they use ideal clocks and estimated wires. Area is standard-cell area
without taps and fill. Each run has its record beside this table.

======  ========  ==============  ===========  ========  =========  ========  =====  ==========  =====================================
Run     Commit    Stage reached   Setup WNS    TNS       Hold WNS   Overflow  DRC    Cell area   Record
======  ========  ==============  ===========  ========  =========  ========  =====  ==========  =====================================
r01     8013b75   placement       +124.7 ps    0         -29.7 ps   n/a       n/a    9,805 um2   `r01_trial_placement.rst`
======  ========  ==============  ===========  ========  =========  ========  =====  ==========  =====================================

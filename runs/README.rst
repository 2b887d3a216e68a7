Runs
====

One row for each run that reached a stage worth recording. Setup and hold figures are the
worst slack at the slow (SS) and fast (FF) corners: for r01 as the flow reports them at
placement, with ideal clocks and estimated wires, for r02 as the sign-off command reports
them on extracted parasitics, for r03, r10, r12, r17 and r21 as the flow reports them after routing (r21: trial t1; r17: trial
t11, the best of the grade's trials, whose flow reads the eg_data outputs about 37 ps worse than sign-off), and
for the other runs from r04 on as the sign-off command reports them. A commit with a plus is the working tree on top of it, as
the record says. Overflow is the global router's remaining overflow and DRC the
detailed router's violation count. Area is standard-cell area
without taps and fill. Each run has its record beside this table.

===  ========  ==============  =========  ====  ========  ========  ===  ==========  ==========================
Run  Commit    Stage reached   Setup WNS  TNS   Hold WNS  Overflow  DRC  Cell area   Record
===  ========  ==============  =========  ====  ========  ========  ===  ==========  ==========================
r01  8013b75   placement       +124.7 ps  0     -29.7 ps  n/a       n/a  9,805 um2   `r01_trial_placement.rst`
r02  ac06da0   sign-off        +55.4 ps   0     +2.3 ps   2 tracks  0    10,775 um2  `r02_first_full_pass.rst`
r03  892b440   power and drop  +55.3 ps   0     +7.8 ps   4 tracks  0    n/a         `r03_supply_grid.rst`
r04  4684ea9   sign-off slack  +80.9 ps   0     +2.1 ps   1 track   0    n/a         `r04_scan_reorder.rst`
r05  087b28e   sign-off, pass  +38.8 ps   0     +2.7 ps   3 tracks  0    10,409 um2  `r05_closure.rst`
r06  3cae24a   ECO sign-off    +21.6 ps   0     +3.6 ps   n/a       0    10,428 um2  `r06_eco.rst`
r07  d30e9fa   sign-off, pass  +38.8 ps   0     +2.7 ps   3 tracks  0    10,409 um2  `r07_clean_base.rst`
r08  af86c33   ECO sign-off    +36.0 ps   0     +3.8 ps   n/a       0    10,418 um2  `r08_eco_edit.rst`
r09  f0b3cc5   release, base   +38.8 ps   0     +2.7 ps   3 tracks  0    10,409 um2  `r09_release.rst`
r09  f0b3cc5   release, ECO    +36.0 ps   0     +3.8 ps   n/a       0    10,418 um2  `r09_release.rst`
r10  3176c6f+  hold stage      +37.1 ps   0     +7.1 ps   1 track   0    n/a         `r10_hold_stage_trial.rst`
r11  e916159   sign-off slack  +48.7 ps   0     +3.5 ps   2 tracks  0    n/a         `r11_missed_only.rst`
r12  e916159+  hold stage      +67.3 ps   0     +4.1 ps   2 tracks  0    n/a         `r12_setup_aim.rst`
r13  07a821e   sign-off, pass  +53.7 ps   0     +3.7 ps   2 tracks  0    10,173 um2  `r13_record.rst`
r14  9106185   release, base   +53.7 ps   0     +3.7 ps   2 tracks  0    10,173 um2  `r14_release.rst`
r14  9106185   release, ECO    +35.9 ps   0     +3.7 ps   n/a       0    10,181 um2  `r14_release.rst`
r15  d365646+  metal fix       +35.6 ps   0     +3.7 ps   n/a       0    10,181 um2  `r15_metal_fix_trials.rst`
r16  7d0d6dd   release, base   +53.7 ps   0     +3.7 ps   2 tracks  0    10,173 um2  `r16_release.rst`
r16  7d0d6dd   release, ECO    +35.9 ps   0     +3.7 ps   n/a       0    10,181 um2  `r16_release.rst`
r16  7d0d6dd   metal fix       +35.6 ps   0     +3.7 ps   n/a       0    10,181 um2  `r16_release.rst`
r17  88c434e+  1g2 trials      -26.9 ps   n/a   +4.2 ps   1 track   0    n/a         `r17_grade_trials.rst`
r18  fb2da31   1g2 sign-off    -23.1 ps   -164  +3.7 ps   n/a       0    10,285 um2  `r18_grade_signoff.rst`
r19  e939e38   1g2 ECO, pass   +1.1 ps    0     +3.6 ps   n/a       0    10,287 um2  `r19_grade_capture.rst`
r20  f4eac3e   release, 1g2    +1.1 ps    0     +3.6 ps   n/a       0    10,287 um2  `r20_release.rst`
r21  5a82df4+  tall trials     +59.8 ps   0     +4.1 ps   2 tracks  0    n/a         `r21_tall_trials.rst`
r22  45ca369   tall sign-off   +59.8 ps   0     +4.1 ps   2 tracks  0    10,222 um2  `r22_tall_record.rst`
r23  b60fef5   release, tall   +59.8 ps   0     +4.1 ps   2 tracks  0    10,222 um2  `r23_release.rst`
r23  b60fef5   release, ECO    +35.9 ps   0     +3.7 ps   n/a       0    10,181 um2  `r23_release.rst`
r23  b60fef5   release, 1g2    +1.1 ps    0     +3.6 ps   n/a       0    10,287 um2  `r23_release.rst`
r24  e9c2837   mended, base    +66.0 ps   0     +3.7 ps   n/a       0    10,193 um2  `r24_mends.rst`
r24  2630693   mended, ECO     +34.7 ps   0     +4.1 ps   n/a       0    10,202 um2  `r24_mends.rst`
r24  6d28ccd   mended, 1g2     -2.9 ps    -8    +2.5 ps   n/a       0    10,319 um2  `r24_mends.rst`
r24  c9450b5   mended, tall    +85.1 ps   0     +3.6 ps   n/a       0    10,264 um2  `r24_mends.rst`
r25  e1878f1   r25, base       +73.1 ps   0     +3.6 ps   n/a       0    10,161 um2  `r25_both_resets.rst`
r25  406942c   r25, ECO        +31.6 ps   0     +3.6 ps   n/a       0    10,170 um2  `r25_both_resets.rst`
r25  a07e95e   r25, metal fix  +32.1 ps   0     +3.6 ps   n/a       0    10,170 um2  `r25_both_resets.rst`
r25  7edebc8   r25, 1g2 try 1  +2.7 ps    0     +3.6 ps   n/a       0    10,287 um2  `r25_both_resets.rst`
r25  a4e93e0   r25, 1g2        +2.9 ps    0     +3.8 ps   n/a       0    10,275 um2  `r25_both_resets.rst`
r25  e1878f1   r25, tall       +53.0 ps   0     +3.4 ps   n/a       0    10,215 um2  `r25_both_resets.rst`
===  ========  ==============  =========  ====  ========  ========  ===  ==========  ==========================

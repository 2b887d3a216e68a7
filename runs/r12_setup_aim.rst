r12: setup aim in the hold stage, and ECO trials
================================================

r11's layout from detailed routing, with the hold stage taking out the hold chains on paths
under the setup aim and repairing hold while keeping that aim, run with the aim at 60 ps
(``route_setup_aim``) and four threads. The ECO stage then ran on this base
(``make REVISION=eco eco_layout THREADS=4``), twice. Scratch folder; the sign-off command was
not run.

The aim took out the one chain on the worst setup path (eg_ready into clockgate$_9), and the
repair round kept 60 ps where it placed its buffers::

   taken out: 71 hold buffers in 50 chains, 1 of them for setup
   round 1: 48 nets routed again, 1356 hold buffers, slow max 88.6, fast min -9.3, slow min 1.9
   round 2: 756 nets routed again, 1743 hold buffers, slow max 67.3, fast min 3.9, slow min 7.8
   round 3: 7 nets routed again, 1747 hold buffers, slow max 67.3, fast min 4.1, slow min 7.8

The ECO stage found every net and pin of its recipe on the new base, as it stands, and routed the
patch clean. Its setup margin decided the rest:

==============================  ==================  ==================  ==================
ECO stage on this base          margin 10 ps        margin 30 ps        r08 (release 1.0)
==============================  ==================  ==================  ==================
instances added, moved          90, 0               90, 0               90, 0
removed, resized                23, 17              23, 20              24, 22
nets rerouted                   218                 218                 271
setup at SS (stage)             +12.8 ps            +30.0 ps            +36.0 ps (sign-off)
hold at FF, SS (stage)          +4.1, +7.8 ps       +4.1, +7.8 ps       +3.8, +19.6 ps
==============================  ==================  ==================  ==================

With the margin at 10 ps the patch ended barely above it, since the stage now reads the sign-off
extraction, so the margin went to 30 ps.

Rebuild of release 1.1 from a later commit
==========================================

Run r20 is ``make signoff`` on a clean clone of commit 5bd2ee1 with an empty build folder, lying beside the specification's limits, started at 04:53 on 22 December and left undisturbed, and ``signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`` on the same build from 06:52, once the sign-off run had ended. The commit is release 1.1 (729b53a) with its record and papers, and with commit cd85974, which makes views-check compare every corner's timing model with the flat database at that corner (10 parts instead of 8) and lets the scripts' sessions read the kit's fast corner. No file that the flow's stages read changed except ``flow/settings.tcl``, whose library lookup is the same at the slow corner.

Every one of the 16 steps of ``make signoff`` passed, and it ended at 07:06 (2 h 13 min). The sign-off run ended SIGNOFF PASS with 29 checks passed, the lock among them, and the --release run SIGNOFF PASS with 30 at 07:13; its record check compared the 19 figures with runs/signoff.csv of run r19 and the sign-off run wrote the same file again, unchanged.

Against run r19
---------------

Every stage's database from synthesis to the final one is byte-identical to run r19's, and so are the DEF, the GDS, the LEF, the netlist and the three timing models; the final SPEF differs only in its date line. Every figure of the sign-off run and of the own checks equals r19's (runs/r19_release_1_1.rst). The flow took 95 minutes to the views (r19: 103), detailed routing 52 minutes at a peak of 36.8 GB (r19: 55 minutes), and the sign-off run 1,199 s (r19: 1,270 s); the machine ran nothing else of weight in this run.

views-check passed 10 of 10 parts in 263 s: the fast, typical and slow models within 0.21, 0.20 and 0.20 ps of the flat database at their corners at all 948 port figures (``reg_rdata[5]``, rising clock to output), and the LEF, the two SDC modes on the netlist and the GDS as in r19.

The release itself stays commit 729b53a; this run shows that the later commit rebuilds it unchanged and that the wider views-check passes inside ``make signoff``.

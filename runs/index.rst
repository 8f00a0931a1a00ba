Runs
====

Each run that decided something has a row here and a record beside this file.
WNS and TNS are setup slack at the slow corner in ns; hold is the worst hold
slack; overflow is global-routing overflow; area is the standard-cell area in
um2 (macros aside).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - msch_channel
     - synthesis, ENTRIES 3 to 6
     - estimate met
     - 0
     - not run
     - not run
     - not run
     - 3,989 (ENTRIES 3)
     - 001_entries.rst
   * - 002
     - msch_channel
     - detailed placement
     - +0.101
     - 0
     - +0.004
     - not run
     - not run
     - 4,516
     - 002_channel_placement.rst
   * - 003
     - msch
     - placement repair
     - +0.121
     - 0
     - +0.000
     - not run
     - not run
     - 2,328 (spine)
     - 003_top_placement.rst
   * - 004
     - msch_channel
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 004_channel_clock_tree.rst
   * - 005
     - msch_channel
     - GDS
     - +0.098
     - 0
     - +0.011
     - 0
     - 0
     - 4,286
     - 005_channel_route.rst
   * - 006
     - msch_channel
     - whole sign-off (OPEN, record)
     - +0.098
     - 0
     - +0.011
     - 0
     - 0
     - 4,286
     - 006_channel_signoff.rst
   * - 007
     - msch
     - GDS, merged
     - +0.053
     - 0
     - +0.010
     - 0
     - 0
     - 2,435
     - 007_top_route.rst
   * - 008
     - msch
     - whole sign-off (FAIL)
     - +0.053
     - 0
     - +0.010
     - 0
     - 0
     - 2,435
     - 008_top_signoff.rst
   * - 009
     - msch_channel
     - whole sign-off (PASS)
     - +0.098
     - 0
     - +0.011
     - 0
     - 0
     - 4,286
     - 009_channel_signoff_pass.rst
   * - 010
     - msch
     - GDS, merged (rebuilt)
     - +0.038 (global route)
     - 0
     - +0.039 (SS, global route)
     - 0
     - 0
     - 
     - 010_top_rebuild.rst
   * - 011
     - msch
     - whole sign-off (PASS)
     - +0.048
     - 0
     - +0.005
     - 0
     - 0
     - 2,474
     - 011_top_signoff_pass.rst
   * - 012
     - both
     - clean rebuild, whole sign-off of both levels (PASS)
     - +0.098 / +0.048
     - 0
     - +0.011 / +0.005
     - 0
     - 0
     - 4,286 / 2,474
     - 012_clean_rebuild.rst
   * - 013
     - both
     - release sign-off of both levels (PASS)
     - +0.098 / +0.048
     - 0
     - +0.011 / +0.005
     - 0
     - 0
     - 4,286 / 2,474
     - 013_release.rst
   * - 014
     - msch
     - functional ECO on release 1.0's routed top, whole sign-off (PASS)
     - +0.048
     - 0
     - +0.006
     - 0
     - 0
     - 2,476
     - 014_functional_eco.rst
   * - 015
     - msch
     - release sign-off of release 1.1 (PASS)
     - +0.048
     - 0
     - +0.006
     - 0
     - 0
     - 2,476
     - 015_release_1_1.rst
   * - 016
     - both
     - clean rebuild of release 1.1, whole sign-off of both levels (PASS)
     - +0.098 / +0.048
     - 0
     - +0.011 / +0.006
     - 0
     - 0
     - 4,286 / 2,476
     - 016_clean_rebuild_1_1.rst
   * - 017
     - both
     - release 1.2 with spare cells, whole sign-off of both levels (PASS)
     - +0.072 / +0.083
     - 0
     - +0.012 / +0.010
     - 0
     - 0
     - 4,331 / 2,465
     - 017_spare_base.rst
   * - 018
     - both
     - release sign-off of release 1.2 (PASS)
     - +0.072 / +0.083
     - 0
     - +0.012 / +0.010
     - 0
     - 0
     - 4,331 / 2,465
     - 018_release_1_2.rst
   * - 019
     - both
     - clean rebuild of release 1.2, whole sign-off of both levels (PASS)
     - +0.072 / +0.083
     - 0
     - +0.012 / +0.010
     - 0
     - 0
     - 4,331 / 2,465
     - 019_clean_rebuild_1_2.rst
   * - 020
     - msch
     - metal-only ECO of release 1.3 on release 1.2's top, whole sign-off with the record (PASS)
     - +0.083
     - 0
     - +0.010
     - not run
     - 0
     - 2,465
     - 020_metal_eco.rst
   * - 021
     - msch
     - release sign-off of release 1.3 (PASS)
     - +0.083
     - 0
     - +0.010
     - not run
     - 0
     - 2,465
     - 021_release_1_3.rst
   * - 022
     - both
     - clean rebuild of release 1.3, whole sign-off of both levels (PASS)
     - +0.072 / +0.083
     - 0
     - +0.012 / +0.010
     - 0 / not run
     - 0
     - 4,331 / 2,465
     - 022_clean_rebuild_1_3.rst
   * - 023
     - both
     - release 1.3 rebuilt on a replaced machine, whole sign-off of both levels (PASS)
     - +0.072 / +0.083
     - 0
     - +0.012 / +0.010
     - 0 / not run
     - 0
     - 4,331 / 2,465
     - 023_new_machine_1_3.rst
   * - 024
     - both
     - release 1.3 as a patch on the frozen release 1.2 sources: release 1.2's top and the ECO each signed off whole (PASS)
     - +0.072 / +0.083 / +0.083
     - 0
     - +0.012 / +0.010 / +0.010
     - 0 / not run / not run
     - 0
     - 4,331 / 2,465 / 2,465
     - 024_eco_sources.rst
   * - 025
     - both
     - clean rebuild of release 1.3 from the rearranged sources, three whole sign-off runs (PASS)
     - +0.072 / +0.083 / +0.083
     - 0
     - +0.012 / +0.010 / +0.010
     - 0 / not run / not run
     - 0
     - 4,331 / 2,465 / 2,465
     - 025_clean_rebuild_eco_sources.rst
   * - 026
     - both
     - testbenches at 1.111, 1.25, 1.0, 1.1 and 1.2 ns: the timeout period's inference, the tWTR and tRTW waits and four smaller faults fixed (every run passes)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 026_benches_900.rst
   * - 027
     - both
     - trial of the 900 MHz grade: partition to its clock tree, top to placement repair, nothing tuned
     - +0.024 / +0.100
     - 0
     - +0.042 / +0.019 (SS)
     - not run
     - not run
     - not run
     - 027_trial_placement_900.rst
   * - 028
     - msch_channel
     - closure of the partition at 1,111 ps, judged at its clock tree: clock balance and a setup margin of 60 ps kept after six attempts
     - +0.062 at the tree, +0.075 at global route
     - 0
     - +0.040 (SS)
     - 0 at global route
     - not run
     - not run
     - 028_partition_closure_900.rst
   * - 029
     - both
     - release 2.0 at 900 MHz: both levels to GDS, whole sign-off with the record written, and release sign-off of both levels (PASS)
     - +0.076 / +0.056 / +0.063 (flat)
     - 0
     - +0.012 / +0.006 / +0.008 (flat)
     - 0 / not run
     - 0 / 0
     - 4,402 / 2,485
     - 029_signoff_900.rst
   * - 030
     - both
     - clean rebuild of release 2.0 from a fresh clone, whole sign-off of both levels with the record compared (PASS)
     - +0.076 / +0.056 / +0.063 (flat)
     - 0
     - +0.012 / +0.006 / +0.008 (flat)
     - 0 / not run
     - 0 / 0
     - 4,402 / 2,485
     - 030_clean_rebuild_900.rst
   * - 031
     - both, six-entry derivative
     - trial and first full pass at 1.25 ns: both levels to GDS and whole sign-off (partition PASS with its record written; top all but ``record``)
     - +0.102 / +0.063 / +0.064 (flat)
     - 0
     - +0.009 / +0.003 / +0.010 (flat)
     - 0 / 0
     - 0 / 0
     - 7,009 / 2,572
     - 031_derivative_first_pass.rst
   * - 032
     - both, 900 MHz grade
     - clean rebuild of release 2.0 under the variant folders: netlists, DEFs and GDS as run 030's, partition sign-off (PASS, record compared)
     - +0.076 / not run
     - 0
     - +0.012 / not run
     - 0 / not run
     - 0 / not run
     - 4,402 / 2,485
     - 032_rebuild_900_variants.rst
   * - 033
     - both, six-entry derivative
     - rebuilt to GDS on a new machine; final block bench (last catchable survivor caught, two proved unobservable); whole sign-off of both levels with ``--record`` (PASS, PASS); views read back (partition fails at TT)
     - +0.102 / +0.063 / +0.064 (flat)
     - 0
     - +0.009 / +0.003 / +0.010 (flat)
     - 0 / 0
     - 0 / 0
     - 7,009 / 2,572
     - 033_derivative_final_bench.rst
   * - 034
     - both, both variants
     - command spacing across a core reset: bank timers' reset changed, benches extended; both variants laid out anew from synthesis; whole sign-off of all four levels (PASS), the 900 MHz grade's release runs; views read back
     - +0.089 / +0.073 / +0.074 (flat, 900); +0.108 / +0.033 / +0.044 (flat, e6)
     - 0
     - +0.013 / +0.006 / +0.013 (flat, 900); +0.010 / +6.6 psNS / +0.010 (flat, e6)
     - 0 / 0
     - 0 / 0
     - 4,429 / 2,593 (900); 7,005 / 3,168 (e6)
     - 034_reset_spacing.rst

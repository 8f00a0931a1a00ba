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

Bench integration: inputs written by class methods
==================================================

The first run of the top-level bench on the whole RTL failed every run. The
reference run's first request went out with address 0 and was never
answered::

    BENCH FAIL fab0 request to 000080014 not answered after 5000 cycles
    BENCH FAIL reference step 0 (read of 000080014 on fab0): command address 00000000, expected 00020005

A monitor bound into the bench showed the design's port ``fab0_req_addr``
changing while the distributor's input stayed 0, and the request valid
arriving one cycle late. A small bench that drives the same RTL from a plain
``initial`` block worked, with the command on the pseudo-channel port exactly
ten cycles after acceptance. The difference was the bench's driving code: its
procedures are static methods of one class (module-level tasks are inlined by
Verilator at every call site, which made a 19-minute compile), and Verilator
did not re-evaluate the design after a class method wrote a variable that
feeds a port. Removing the class made the reference run pass, at a compile
time of six minutes.

The fix keeps the class and puts a pin variable between each driven array and
the design. Module-level processes copy the driven values onto the pins after
the class has set them (at the core clock's falling edge, and after each
reset write).

.. list-table::
   :header-rows: 1

   * - Run set
     - Before
     - After
   * - runs passing (of 10)
     - 0
     - 4 (workload, hit, reference, errors)
   * - ``FIGURE miss_throughput``
     - none
     - 2.0
   * - ``FIGURE hit_throughput``
     - none
     - 0.9996

The remaining failures were bench timing conventions (acceptance counted one
edge early, which read the unloaded latency as 9) and one design fault: an
AHB access in the first cycle after ``hresetn`` was dropped while the reset
synchronizer still held the slave. The slave now drives ``hreadyout`` low for
those two cycles, so the access is held and then carried out.

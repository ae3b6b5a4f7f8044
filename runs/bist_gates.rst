Memory BIST and TAP on the final netlists
=========================================

Memory BIST and the TAP were run on the routed netlists of the top and the partition, with the kit's cell and SRAM models, in four-state simulation without delays. The bench drives the block only at its ports. It forces one data bit of one SRAM macro's ``A_DOUT`` and ``B_DOUT`` pins by hierarchical path, so that March C- meets the fault through whichever port it is testing.

Every scenario follows the bring-up and BIST procedures of the integration notes:

1. Assert all three resets for 200 ns.
2. Read IDCODE after a TMS reset, then check the instruction register's capture value.
3. Pass a 16-bit pattern through BYPASS.
4. Read ID through the register port.
5. Set CONTROL bit 0 and raise the start request through MBIST_CTRL.
6. Poll the done bit of MBIST_STATUS, then read all 22 bits and the STATUS register.
7. Drop the request, clear CONTROL and apply a 150 ns core reset, with the fault still forced.
8. Check that ``region_ready`` rises at the fifth edge and that MBIST_STATUS reads zero.
9. Send two strobes, each followed by an empty frame in every region. Expect the headers of frames 0 and 1, all sixteen region-end words of frame 0 and its trailer on the links.

How to run
----------

``make check-bist-gates`` runs the check. It calls ``scripts/check_bist_gates.py`` with the two final netlists, the models in ``CHECK_MODELS``, ``tests/bist_gates/bist_gates_tb.sv`` and the scenarios in ``tests/bist_gates/scenarios.txt``. The script finds all 20 macros in the netlists (``u_groupG`` / ``u_regionR.u_fifo.u_sram.u_macro`` and ``u_packet_buffer.g_bank[B].u_sram.u_macro``). It numbers them as MBIST_STATUS does, stops before simulating if one is missing, and writes each scenario's forces into an include file.

The table below is the run on the final netlists of the layout at commit fad411e (both levels laid out again
with the strip of the new outline), after the specification's BIST length was corrected (section BIST length).
The first runs, on the netlists of the RTL freeze's layout, gave the same cycle counts and fail bits.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 9 7 7 9 10 8 6

   * - Scenario
     - Fault
     - Cycles
     - Done
     - Passed
     - Fail bits
     - Resume
     - Result
     - Wall
   * - clean
     - none
     - 10,290
     - 1
     - 1
     - 00000
     - yes
     - pass
     - 2 s
   * - sram1_low
     - SRAM 1, ``u_group0`` region 1, bit 13 stuck at 0
     - 10,290
     - 1
     - 0
     - 00002
     - yes
     - pass
     - 2 s
   * - sram1_high
     - the same bit stuck at 1
     - 10,290
     - 1
     - 0
     - 00002
     - yes
     - pass
     - 2 s
   * - sram11_low
     - SRAM 11, ``u_group2`` region 3, bit 22 stuck at 0
     - 10,290
     - 1
     - 0
     - 00800
     - yes
     - pass
     - 2 s
   * - sram11_high
     - the same bit stuck at 1
     - 10,290
     - 1
     - 0
     - 00800
     - yes
     - pass
     - 2 s
   * - sram16_low
     - SRAM 16, packet buffer bank 0, bit 5 stuck at 0
     - 10,290
     - 1
     - 0
     - 10000
     - yes
     - pass
     - 2 s
   * - sram16_high
     - the same bit stuck at 1
     - 10,290
     - 1
     - 0
     - 10000
     - yes
     - pass
     - 2 s

Each fault set exactly its own fail bit. Region FIFOs are numbered 4 x group + region and the banks 16 + bank, as the interface specification gives. The netlists agree with that numbering. The seven scenarios took 19 s through ``make check-bist-gates``, one at a time, because each simulation keeps about two cores busy.

.. code-block:: text

   bist_gates: clean: PASS cycles 10290 done 1 passed 1 fail 00000 resume yes, 51 checks, 0 errors, 2 s
   bist_gates: sram11_low: PASS cycles 10290 done 1 passed 0 fail 00800 resume yes, 50 checks, 0 errors, 3 s
   bist_gates: sram16_high: PASS cycles 10290 done 1 passed 0 fail 10000 resume yes, 50 checks, 0 errors, 3 s
   bist_gates: PASSED 7 scenarios: BIST through the TAP finds every injected fault in its own fail bit, and data taking resumes

Before the correction the clean scenario failed on the length alone:

.. code-block:: text

   bist_gates: clean: FAIL cycles 10290 done 1 passed 1 fail 00000 resume yes, 51 checks, 1 errors, simulator exit 1;
     1 bench errors, first: BIST took 10290 clk_core cycles, outside 16000 +- 512, 3 s

BIST length
-----------

The BIST took about 10,300 ``clk_core`` cycles where the specification gave about 16,000, and the clean scenario failed on that. The specification's figure was wrong, not the design, and it now gives 10,240 cycles, about 79 us at 130 MHz, against which the check holds the count. No RTL was changed.

The description in the interface specification (section Memory BIST) fixes the length. March C- has 10 operations a word, and the all-zero and all-one words are the two data values of that one pass. Port A and then port B are tested, and the longest memory has 512 words, which gives 10 x 512 x 2 = 10,240 operation cycles. The 256-word FIFOs finish in parallel. The count is taken from the TCK edge that raises the start request to the capture that first reads done, and it was 10,290. A one-off probe of the sequencer's start and done registers read 10,246 cycles (not committed). The request crossing adds 3 cycles, and the status crossing and the polling add 41, because one poll takes 5 TCK cycles (33 core cycles).

The tolerance is 512 cycles. That is one operation a word on the longest memory, the smallest change to the algorithm that could shift the count. All latency outside the operations is under 100 cycles. Set against 16,000, the count is 5,710 too short, as if each word took about 15.6 operations on each port. Running each background as a pass of its own would give 20,480, which doesn't match either.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - What the check reported
   * - Force removed (bench copy without ``apply_fault``), sram11_low
     - FAIL: forced pins do not hold the stuck value, passed is 1 (expected 0), fail bits 00000 (expected 00800)
   * - No frame ends after the core reset (bench copy), sram16_high
     - FAIL: 1 frame header after the core reset, region-end words of regions 0000 only, no trailer, resume no
   * - ``u_region3`` macro renamed in a copy of the partition netlist
     - FAIL before simulating: SRAMs 3, 7, 11, 15 are missing or found twice in the netlists
   * - Force include pointing at ``u_region7``
     - Simulator exit 1: ``u_region7.u_fifo.u_sram.u_macro is not declared in the scope that the path reaches``
   * - Specification figure set to 10,240
     - clean passes, so the length check does pass when the figure agrees

Every file was restored, and the copies are under ``build/bist_gates/bad``.

Not covered
-----------

* Timing. The simulation has no delays and skips the specify blocks, so the BIST path at speed is covered only by static timing in mbist mode.
* Fault classes other than a stuck output bit were not injected. These include address decoder faults, coupling and transition faults in the array, write-path faults (``DIN``, ``WEN``, ``BM``), faults on one port only (both pins were forced together), faults in several memories at once, and faults in the BIST engines themselves.
* Only three of the 20 memories and one bit in each were faulted.
* The resume traffic is two empty frames. A probe showed no port B read of SRAM 11 or bank 0 during it, because the words took the FIFO and packet buffer bypasses. So the check shows that the block restarts with a faulty memory, not what corrupted data look like.
* A TAP reset or core reset during BIST, and a start request while CONTROL bit 0 is clear, are not run here.

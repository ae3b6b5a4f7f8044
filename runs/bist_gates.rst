Memory BIST and TAP on the final netlists
=========================================

Memory BIST and the TAP were run on the routed netlists of the top and the partition, with the kit's cell and SRAM models, in four-state simulation without delays. The bench drives the block only at its ports. It forces SRAM macro pins by hierarchical path, so that March C- meets the fault through whichever port it is testing. A data fault holds one bit of ``A_DOUT`` and ``B_DOUT`` stuck, in one memory or in all 20 at once. An address fault holds one bit of ``A_ADDR``, ``B_ADDR``, ``A_BIST_ADDR`` and ``B_BIST_ADDR`` stuck on one macro, so that the memory has the same fault in functional mode and in BIST.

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

Each line of the scenario file names one scenario, its kind and its faults, one ``SRAM:BIT=VALUE`` for each faulted memory:

.. code-block:: text

   clean                 none
   sram13_address_low    address   13:4=0

The kinds are ``none``, ``data`` and ``address``. The script stops before simulating on an unknown kind, a malformed line or fault, an SRAM number outside 0 to 19, a memory named twice in one line, and a pin or bit that the macro's instance in the netlist does not have. The expected result follows from the line: passed with no fault, otherwise done, not passed, and exactly the fail bits of the faulted memories. The bench checks it, and the script checks the bench's result line against it again.

The table below is the run on the working tree of commit fc0b055, with the final netlists of the layout at commit
fad411e (both levels laid out again with the strip of the new outline), which later commits have not changed. The
first seven scenarios gave the same cycle counts and fail bits on the netlists of the RTL freeze's layout, and again
on fad411e after the specification's BIST length was corrected (section BIST length).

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
   * - every_sram_data
     - all 20 SRAMs, SRAM n bit 7n + 3 modulo 32, stuck at n modulo 2
     - 10,290
     - 1
     - 0
     - FFFFF
     - yes
     - pass
     - 2 s
   * - sram13_address_low
     - SRAM 13, ``u_group3`` region 1, address bit 4 stuck at 0
     - 10,290
     - 1
     - 0
     - 02000
     - yes
     - pass
     - 2 s
   * - sram18_address_high
     - SRAM 18, packet buffer bank 2, address bit 4 stuck at 1
     - 10,290
     - 1
     - 0
     - 40000
     - yes
     - pass
     - 2 s

Each single fault set exactly its own fail bit, and the 20 data faults together set all 20. Region FIFOs are numbered 4 x group + region and the banks 16 + bank, as the interface specification gives. The netlists agree with that numbering. The ten scenarios took 21 s through ``make check-bist-gates``, one at a time, because each simulation keeps about two cores busy. BIST took 10,290 cycles in every scenario, so a fault does not end it early.

.. code-block:: text

   bist_gates: every_sram_data MBIST_STATUS done 1 passed 0 fail fffff
   bist_gates: sram13_address_low: PASS cycles 10290 done 1 passed 0 fail 02000 resume yes, 50 checks, 0 errors, 2 s
   bist_gates: sram18_address_high: PASS cycles 10290 done 1 passed 0 fail 40000 resume yes, 50 checks, 0 errors, 2 s
   bist_gates: PASSED 10 scenarios: BIST through the TAP finds every injected fault in its own memory's fail bit, and data taking resumes

Before the correction the clean scenario failed on the length alone:

.. code-block:: text

   bist_gates: clean: FAIL cycles 10290 done 1 passed 1 fail 00000 resume yes, 51 checks, 1 errors, simulator exit 1;
     1 bench errors, first: BIST took 10290 clk_core cycles, outside 16000 +- 512, 3 s

Address pins in BIST
--------------------

Each macro has two sets of inputs on each port, the functional ones (``A_ADDR``, ``A_MEN`` and so on) and the BIST ones (``A_BIST_ADDR``, ``A_BIST_MEN`` and so on). In the kit's model, ``A_BIST_EN`` selects between them for port A and ``B_BIST_EN`` for port B, so an access during BIST uses only the BIST pins. In both final netlists each macro's ``A_BIST_EN`` and ``B_BIST_EN`` share one net, and so do ``A_BIST_ADDR`` and ``B_BIST_ADDR`` bit for bit, because the engine tests one port at a time with one address. Only bank 2's bit 8 has a buffer of its own on port B. The two region FIFOs of a pair in the partition (regions 0 and 1, regions 2 and 3) share their ``A_BIST_ADDR`` nets.

BIST therefore reads and writes through ``A_BIST_ADDR`` and ``B_BIST_ADDR``. Two probes, each a copy of the script that forces only some of the pins, showed it on both address scenarios:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins forced
     - sram13_address_low
     - sram18_address_high
   * - ``A_ADDR`` and ``B_ADDR`` only
     - passed 1, fail 00000
     - passed 1, fail 00000
   * - ``A_BIST_ADDR`` and ``B_BIST_ADDR`` only
     - passed 0, fail 02000
     - passed 0, fail 40000

A force on a macro's input pin stays at that pin. SRAM 13 shares its BIST address nets with SRAM 12, and SRAM 12 still passed. The check forces all four pins, so that the memory has the same fault whichever mode uses it.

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

The bad inputs of the scenario file, the pin check and the scenarios added later are listed in First run of the project's own checks, section Memory BIST with faults in every memory.

Not covered
-----------

* Timing. The simulation has no delays and skips the specify blocks, so the BIST path at speed is covered only by static timing in mbist mode.
* Every memory gets a stuck read-data bit, one bit each and all at once. Single-memory data faults are run on SRAMs 1, 11 and 16 only.
* Address faults are a single address bit stuck on all four address pins of SRAM 13 and of SRAM 18. Other address bits, several bits at once, faults on one port or one mode only, and faults inside the address decoder (two words at one address, a word at none) are not injected.
* Coupling and transition faults in the array, write-path faults (``DIN``, ``BM``, ``WEN``, ``MEN`` and ``REN``) and faults in the BIST engines, the sequencer or the fail bit registers are not injected.
* The resume traffic is two empty frames. A probe showed no port B read of SRAM 11 or bank 0 during it, because the words took the FIFO and packet buffer bypasses. So the check shows that the block restarts with a faulty memory, including one with an address fault on its functional pins, not what corrupted data look like.
* A TAP reset or core reset during BIST, and a start request while CONTROL bit 0 is clear, are not run here.

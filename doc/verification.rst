Verification plan
=================

The block is verified by one self-checking top-level testbench, ``tb/bre_tb.sv``, against the
bit-exact reference model in ``model/``. The model is written from :doc:`plan` and :doc:`interface`,
and generates the stimulus and the expected records of every run into ``tests/cases/``. The bench
drives the ports only: it preloads the memories and writes the settings over the ring, sends the
bursts, and compares every record bit for bit with the model's. The SRAM macros lie outside the
design, so the bench also watches their pins through the macro models (see Macro pins).

Runs
----

Each run is one plusargs entry, ``+test=NAME``, with a watchdog. All twelve together stay under
40 seconds of simulation.

==============  ===============================================================================
run             what it shows
==============  ===============================================================================
workload        Sustained bursts at the shortest spacing (5,000 cycles), one sample every four
                cycles, eight full-span iterations each, results always ready. Prints
                ``FIGURE burst_cycles N`` (longest time from a burst's last sample to its
                record's last beat) and ``FIGURE iteration_cycles N`` (that time over the
                iterations run). Its activity gives the power figure.
converge        Default schedule, convergence and early stop, bursts over a spread of delay,
                Doppler and phase.
doppler         Doppler sweep across one hypothesis bin (0, +-0.25, +-0.5 bin); final error
                against the tolerance below.
backpressure    ``m_axis_tready`` held low until both record slots and both banks are full, so
                two bursts are dropped and the next record carries DROPPED, then random
                ``m_axis_tready``; records whole, in order, none lost.
errors          Short bursts (cut at 100, 127, 128 and 700 samples, and by clearing the enable),
                no free bank, no detection, the dropped flag set on one record and clear on the
                next, samples in every cycle and every third cycle. Each counter is cleared by a
                write from a non-zero count. Then 32,770 one-sample bursts, 8 cycles apart, each
                cut by the next window start, carry BURSTS and RECORDS past 32,768 (both must
                read 32,770 and DROPS 0). Their records are checked field by field.
ring            Register and memory access, readback, frames for other nodes, a write then a read
                at the minimum gap, an aborted frame, memory access while running (refused). A
                window start swept in single cycles across a write of BURSTS, through the cycle
                where the write must win. Last, whole reads behind read frames cut after their
                first data byte (an open miss, see below).
reset_core      Core reset in mid-burst and in each cycle of a ring transfer with both toggle
                parities; an access in the first cycle after the reset ends.
reset_ring      Ring reset released in each byte of a frame; a header in the first cycle after
                the reset ends; bursts go on.
reset_both      Both resets at their minimum lengths from a random state.
overflow        A full-scale coherent burst, whose T sums wrap, and a -12 dBFS burst, which
                does not wrap.
settings        Settings written between window starts at the shortest spacing, distinct stamps,
                a no-detection burst after a refined one, and ITER_LIMIT 0, 9 and 15 (one, eight
                and eight iterations). Then each of the eight settings written in the cycle of a
                window start and one cycle earlier (see Settings at a window start).
edges           Coarse lags near +63 and -64 samples, where replica indices fall outside the pilot.
                Then the 16 bursts of the floor case, whose coarse result rests on the floor of
                one product of the search.
==============  ===============================================================================

Case files
----------

Every run reads the folder ``tests/cases/NAME/``, and every run uses the pilot in
``tests/cases/pilot/mem.hex``. Files are ``$readmemh`` text, one value a line, and each begins with a
comment line that names its generator.

==================  ======  =======================================================================
file                width   content
==================  ======  =======================================================================
pilot/mem.hex       32      1,792 words: ``u_rep`` 0-511, ``u_der1`` 0-511, ``u_der2`` 0-511,
                            ``u_ref`` 0-255, in that order, as written over the ring
NAME/settings.hex   64      register writes: [63:48] burst index, [47:32] address, [31:0] data.
                            A write with burst index b is made after the window start of burst
                            b - 1 and before that of burst b (index 0: before the enable is set).
                            The list ends with a line of all ones.
NAME/meta.hex       128     one line a burst: [47:0] stamp, [58:48] samples sent (1 to 1,024),
                            [59] the burst is dropped, [60] the enable is cleared after the
                            samples sent and set again while the burst's samples go on, [61] the
                            testbench places the window start around a write of BURSTS,
                            [95:64] cycles from this window start to the next, [103:96] cycles
                            between samples, [127:104] if not 0, ``m_axis_tready`` is held low
                            from the start of the run until this many cycles after this window
                            start. Ends with all ones.
NAME/bursts.hex     24      1,024 samples a burst, in burst order, whatever is sent
NAME/expect.hex     64      four beats a record, in record order. Ends with all ones.
NAME/truth.hex      64      one line a burst: [31:0] true delay x 256, [63:32] true frequency
                            x 2^32 (both signed). Ends with all ones.
==================  ======  =======================================================================

The bench sets CTRL.ENABLE after the index-0 writes and the preload. The reset runs, whose records
depend on timing that the model does not know, compare the records that the model can predict, and
check the rest by rule: order, sequence numbers, flags, no lost or duplicated record. Where a run's
bank state at a window start rests on unit timing, the generator bounds that timing and refuses a
case whose drops are not certain.

The floor case (``tests/cases/floor/``) is written by ``tests/make_floor_case.py`` with the
reference model. It holds full-scale random bursts, sent one sample a cycle and 4,000 cycles apart,
with DETECT_THR all ones, so each record carries the coarse result alone. The generator keeps a
burst only where one product of the search lies less than 64 below a step of its shift (a multiple
of 2^14, or 2^15 for the spectrum product) and moving that product 64 up changes the lag, the
hypothesis or the peak. The bench matches these records by stamp, because their sequence numbers
continue from the edges case, and every one must have a model record. The case holds no refined
burst, so it serves both revisions.

Settings at a window start
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface has a setting written in the cycle of a window start keep the old value for that
burst. The bench cannot see at its ports in which core cycle a ring write lands, so it takes that
cycle from the counter rule: a BURSTS write in the cycle of a window start wins. Eight one-sample
trials place a window start 7 down to 0 core cycles after the ring edge that takes the last byte of
a BURSTS write, and the offset where BURSTS first reads 0 is the cycle of the write. Before every
trial one low phase of ``ring_clk`` is stretched so that its rising edge lies 6 ns after a ``clk``
edge, so every trial meets the synchronizers at the same phase and the write lands in the same
cycle each time.

Each setting is then written at that offset and one cycle earlier, each time with a full copy of a
detected burst of the settings case sent one sample a cycle. The base settings are ITER_LIMIT 2,
span codes 3, 3, 3, both thresholds at their maximum, the reset clamps, DETECT_THR and HYP, under
which the burst converges in its first iteration. The record must show the old value for the write
in the cycle of the window start and the new value for the earlier one:

=============  ===========  =============================  ==============================
setting        new value    record with the old value      record with the new value
=============  ===========  =============================  ==============================
ITER_LIMIT     1            2 iterations (THR_FREQ 0)      1 iteration
SPAN_SCHED     0x3C         converged in 1 iteration       converged in 2 iterations
THR_DELAY      0            converged in 1 iteration       not converged, 2 iterations
THR_FREQ       0            converged in 1 iteration       not converged, 2 iterations
CLAMP_DELAY    0            D differs from 256 L           D = 256 L
CLAMP_FREQ     0            F differs from the start       F = h x 2^25
DETECT_THR     0xFFFFFFFF   detected                       NO_DETECT
HYP            0x40404040   F = h x 2^25 (DETECT_THR all   F = 0x80000000
                            ones)
=============  ===========  =============================  ==============================

Of the other same-cycle cases in the interface's table of meeting requests, a MEM_ERR clear and a
refusal are both ring requests, and the node issues one request at a time, so they never meet in one
cycle.

Macro pins
~~~~~~~~~~

Each SRAM model holds a small watcher (``tb/models/bre_sram_watch.svh``) that counts chip selects in
two states that the bench sets: a core reset (``rst_n`` low at the last falling ``clk`` edge) and an
idle engine. The engine is idle from power-up and from every core reset until the bench sets
CTRL.ENABLE, and again from a STATUS read with IDLE set while the enable is clear. The rules are:

* No port of any macro is selected during a core reset, since the synchronized reset forces every
  chip select inactive.
* While the engine is idle, no port 1 is selected, and port 0 of the burst banks and of ``u_fftw``
  is not selected.
* While the engine is idle, port 0 of ``u_rep``, ``u_der1``, ``u_der2`` and ``u_ref`` is selected in
  at most two cycles for each memory-window frame that the bench sent to it, since an access is at
  most two core cycles of work. This is checked whenever the bench sets the enable and at the end
  of every run.

Outside those models the watcher is never armed, so ``make xsim`` and the kit's views see no
change.

Tolerance
---------

The doppler run, and in the ECO revision the converge run too, checks the converged estimates
against the truth, at the signal-to-noise ratio of its case: the delay within 0.05 samples and the
frequency within 1/1,024 of a bin (2^32 / 131,072) of the true values. Both cases use the project's
pilot (:doc:`plan`, Accuracy): the doppler case at -6 dBFS with 20 dB signal-to-noise ratio per
sample, the converge case at -3 to -10 dBFS with 25 dB (15 dB for its last burst). The tolerance is
checked for that pilot and that noise only. Another pilot gives other figures, and more noise widens
the zones where the loop does not converge, inside which the frequency estimate is affected too.

The base revision's delay bias (:doc:`plan`, Accuracy) exceeds the delay tolerance for true delays
more than about 0.55 samples above an integer, so the doppler case keeps its delays less than half
a sample above an integer. The converge case holds such delays on purpose, and is compared against
the model bit for bit only.

Mutant survivors
----------------

The sign-off command's function checks (``signoff run signoff/bre.toml --only
lock,design,bench,coverage,mutants -j 3``, and the same with ``--seed 2``) give:

==================  ===============  ===============  ===============  ===============
bench at            first draw, all  first draw,      second draw,     second draw,
                                     control          all              control
==================  ===============  ===============  ===============  ===============
c572d3c             27 of 30         17 of 20         28 of 30         18 of 20
9def165             30 of 30         19 of 20         30 of 30         18 of 20
1ecd44b             30 of 30         19 of 20         30 of 30         18 of 20
==================  ===============  ===============  ===============  ===============

The first draw's survivors at c572d3c were caught as follows:

* Port 0 of ``u_bb1o`` and port 1 of ``u_ref`` always selected (3 and 20), and the FFT read enable
  stuck at 1 (99): the macro-pin rule for a core reset fails at power-up.
* Bit 6 of the coarse multiplier's carry-save sum stuck at 1 (21): burst 8 of the floor case gets a
  different peak (edges run).
* Bit 15 of BURSTS lost from its incrementer (96): BURSTS reads 2 instead of 32,770 after the wrap
  bursts (errors run).
* The second draw's THR_FREQ clock gate on an inverted clock (12) is caught by the THR_FREQ trial of
  the settings run, which then shows the new value for a write in the cycle of the window start,
  and its chip select of a 256-word macro held on (28) by the reset rule.

Each new check was first seen to fail on a local copy of ``rtl/`` with one change at a time, selected
by a plusarg and never committed: port 0 of ``u_bb1o``, port 1 of ``u_ref`` or the ``u_fftw`` read
enable held on (reset rule), the correlator's replica read enable held on behind its reset gating
(idle rule for port 1, and the window count for port 0: 43,867 selects for 514 accesses), the
THR_FREQ gate clock inverted (settings run), the BURSTS incrementer without bit 15 (errors run) and
bit 6 of the carry-save sum forced to 1 (edges run). With no change selected every run passes.

These survive, and no port or register can show them:

* The ring node's ``slot_mine`` term in ``take_slot`` stuck so that a frame may take the read slot
  again (95, first draw at 1ecd44b). A frame that holds the slot keeps ``slot_full`` set, since only
  the holder's own first data byte or the end of a frame cut before that byte clears it, and
  neither can happen while the frame still wants its read. ``slot_free`` is then 0, unless the
  holder's byte is at the slot logic in that cycle, which needs eight cycles past the byte and so a
  frame already ended. ``take_slot`` is therefore 0 whenever ``slot_mine`` is 1, with or without
  the term.
* The CORDIC's ``index != LAST`` stuck at 1 in the logic of ``angle`` (100, second draw). The index
  stops at 15 and only a load moves it, and the angle table gives 0 for index 15, so the extra
  updates add or subtract 0.
* Bit 1 of the divider's next count stuck at 1 (101, second draw). The count then runs 8, 7, 6, 7,
  6 and never reaches 0, so the divider keeps stepping after its eight steps. The solver reads the
  quotient only in the cycle after the eighth step (steps 18 and 41 of its sequence, nine cycles
  after the loads at steps 9 and 32), where the digits are the same, and every later step is undone
  by the next load.

The solver's delay-step match (103) is now proved to change no output.

Open misses
-----------

None in the base revision at 1ecd44b. The ring run's check of a whole read behind two read frames
cut after their first data byte failed up to c029c96 (0 returned and LOST set). The node now frees
the read slot only on the first data byte of the frame that holds it, and the run passes.

ECO revision
------------

The ECO revision's bench is ``tb/bre_tb.sv`` with ``eco/tb.patch`` applied, on a copy, in the same
way as the RTL patches (``patch -p1 --fuzz=0`` from the copy's root). It reads the ECO revision's
cases from ``tests/cases/eco/`` and, with ``+base_cases=DIR`` (default ``tests/cases``), the floor
case and the base revision's workload records. Against the base bench it adds:

* Record bit 60 is compared with the model like every other bit, and must be 0 on a record without
  a correlator pass. Bits 63 to 61 stay 0.
* The bench keeps its own copy of STATUS.OVERFLOW. It is set when the first beat of a record with
  OVERFLOW is valid, once for that record, cleared by a STATUS write with bit 2 set and by a core
  reset, and kept by a ring reset. At the end of every run STATUS must match it, and where it is set
  the bench writes STATUS with bits 0 and 1, and THR_FREQ, expects it still set, then writes bit 2
  and expects it clear.
* The overflow run holds ``m_axis_tready`` low until the overdriven burst's record waits in its
  slot, expects STATUS.OVERFLOW set, applies a ring reset and expects it still set, clears it, and
  then releases the stream. The record keeps bit 60 and the flag stays clear.
* The converge run is also checked against its truth lines, since the rounding split brings every
  burst of that case inside the delay tolerance.
* The workload prints ``FIGURE rounding_changed N``, the records of refined bursts whose results
  differ from the base revision's record of the same burst, and ``FIGURE overflow_flagged N``, the
  records with OVERFLOW set. It fails where either is 0.

The interface's case of an OVERFLOW clear in the cycle that a record with OVERFLOW is written into a
slot cannot be placed from the ports, and is not tested.

Results from the sign-off command's function checks on the ECO revision
(``signoff run signoff/bre-eco.toml --only lock,design,bench,coverage,mutants``), with ``rtl/``
at 1ecd44b, both RTL patches and ``eco/tb.patch``:

==================  ==========================================================================
check               result
==================  ==========================================================================
bench               every run passes, records bit for bit against the ECO revision's model;
                    burst_cycles 4,537, iteration_cycles 568, rounding_changed 1 (burst 1, 0.6
                    samples above an integer delay), overflow_flagged 1 (burst 2, overdriven by
                    3 dB)
coverage            99.2% of lines and 99.2% of branches
mutants             30 of 30, 19 of 20 in control (first draw); the survivor is the ring node's
                    ``slot_mine`` term, argued above
==================  ==========================================================================

Up to c029c96 the ring run failed here as on the base, at the ring node's read slot.

The same patched bench on the base RTL fails the workload (record 1 differs from the model), the
overflow run (no OVERFLOW on the first record) and the converge run. On a local copy of the patched
RTL in which every STATUS write clears OVERFLOW, the workload fails the end-of-run check of
STATUS.OVERFLOW.

Other checks
------------

* Mutants and coverage through the sign-off command.
* A four-state simulation in Icarus (``make xsim``, and ``make eco-xsim`` on the patched RTL):
  no control output and no flag bit of the first record beat is unknown after reset. With the
  clear of the ECO's burst overflow flop taken out of a local copy of the patched RTL, the run
  fails on record flags ``000x101000000000``.
* A scan shift simulation through every chain on the stitched netlist (``make scansim``).

Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show. A second reading of the plan
and the requirements added cases R2-1 to R2-5. Each row gives the failing case, its severity, the fix
in the specification and the run or check that covers it. Bench runs are those of
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With 13-bit rotated samples and 8-bit replicas, T reaches only a quarter of the 40-bit range,
       so the overflow flag of the later revision could never be set.
     - high
     - Rotated samples keep 16 bits and the correlation multipliers are 16 x 8. A full-scale
       coherent burst wraps T; -12 dBFS does not (:doc:`plan`, accumulator bounds).
     - bench run ``overflow``; model self-test of the bounds
   * - 2
     - A burst at +0.3 bin starts four main-lobe half-widths off in a full-span pass, converges on a
       sidelobe and reports 0.31 bin of error as converged.
     - high
     - Pass-span schedule 128, 256, 512, then 1,024 samples, and convergence tested at full span only.
     - bench run ``doppler`` (0, +-0.25, +-0.5 bin, against the tolerance)
   * - 3
     - At 5,000-cycle spacing burst k+1's window start falls in burst k's refinement, and single
       registers gave burst k the wrong stamp, coarse result and settings.
     - high
     - A burst context per bank, written at the window start and when the search ends. Records leave
       in window-start order.
     - bench runs ``settings`` and ``workload``
   * - 4
     - A one-sided reset cleared one handshake toggle, and the other side performed a phantom request
       with cleared fields.
     - high
     - REQ and ACK are compared directly. The held fields carry no reset. Each side absorbs toggle
       changes while it sees the other side's reset through a synchronizer shorter than the toggle's.
     - bench runs ``reset_core``, ``reset_ring`` (each cycle of a transfer, both parities)
   * - 5
     - Every request left after the second address byte, so a write carried the previous frame's data.
     - medium
     - Reads request at byte 2, writes at byte 6, and a request waits for the previous answer.
     - bench run ``ring`` (write then read at the minimum gap)
   * - 6
     - A preload with the enable cleared could still hit a burst in refinement, or be refused forever.
     - medium
     - Engine-idle status; memory windows accessed only while idle, else refused with MEM_ERR.
     - bench run ``ring`` (access while running and after idle)
   * - 7
     - A node released from reset mid-frame forwarded a fragment that the next node parsed wrongly.
     - medium
     - After reset a byte is a header only after an idle cycle; nothing is forwarded before it.
     - bench run ``reset_ring`` (release in each byte, header right after)
   * - 8
     - An asynchronous reset on SRAM control moved the address inside a write's setup window.
     - medium
     - No reset on SRAM address, data and control registers; chip selects forced off by the
       synchronized reset.
     - bench run ``reset_core`` (reset in the cycle of a preload write, other words intact)
   * - 9
     - A stock clock tree put sinks 3.1 mm from the root at 2.8 to 4.4 ns, over the 3.0 ns limit.
     - medium
     - Register file beside the solver, FFT macros at the north centre, and a tree built by script:
       a root per row, row drivers, taps, and the wide clock gates cloned beside their registers
       (:doc:`plan`, Clock tree).
     - insertion-delay script on every flop and macro clock pin, extracted as the sign-off command
       extracts; run R1 reached 3.24 ns, R4 3.42 ns and R16 3.205 ns, over the limit (open). Trunk fanouts,
       roots, lift buffers and layers (runs/r3_clock_trials.rst), trunk repeaters and a tree without
       the tap level (runs/r5_clock_trials.rst) each missed; eight registers a gate read 3.14 ns at
       global route, the best figure
   * - 10
     - Port-1 address pins are on faces that the far strips could not reach.
     - medium
     - Pin faces read from the LEF by query; each address driven from the face holding most of its
       pins.
     - floorplan scripts and the CI floorplan check
   * - 11
     - Utilization left out the taps, so the planned core came out at 44.9%.
     - low
     - The core is sized with the taps.
     - floorplan check (utilization with taps)
   * - 12
     - The coarse search's cycle count held only with the spectrum product folded into the inverse.
     - low
     - The fold is specified; about 2,800 cycles against 3,584.
     - bench run ``workload`` (burst_cycles)
   * - R2-1
     - A burst cut before 128 samples was never searched, so its record never came and all later
       records waited behind it.
     - high
     - Such a burst gets a record with SHORT and NO_DETECT in its turn and frees its bank. Clearing
       the enable also ends a burst being captured.
     - bench run ``errors`` (cut at 100, 127, 128 and 700 samples, and by clearing the enable)
   * - R2-2
     - A ring reset cleared core-side handshake flops asynchronously, so a register write strobe could
       fall inside a flop's setup window.
     - high
     - The ring reset clears no core flop. The core sees it through a two-stage synchronizer and
       acts on it synchronously; REQ has four stages.
     - bench run ``reset_ring``; crossings check
   * - R2-3
     - An unclipped burst above half scale wrapped T, and the solver stepped off the peak.
     - high
     - The solver uses only S and the centred sum W = T - (M/2) S modulo 2^40, which never wraps.
     - bench run ``overflow`` (full scale, exact against the model)
   * - R2-4
     - Replica reads beyond either end of the pilot wrapped to the other end.
     - medium
     - Each lane carries a validity bit, and products outside replica indices 0 to 1,023 are zero.
       Lags map to delays of -64 to +63.
     - bench run ``edges``
   * - R2-5
     - During a core reset the controller could not read the reset status nor tell that a read went
       unanswered.
     - medium
     - RING_STATUS (core in reset, request lost) is held in the ring node and answered without the
       core. A read not performed returns 0, and LOST is set as :doc:`interface` gives in
       Requests that meet a core reset.
     - bench run ``reset_core``

RTL units
=========

The RTL is in ``rtl/``, one module per file, named after the module. This page gives the units'
boundaries. Behaviour and arithmetic are in :doc:`plan`.

Conventions
-----------

* ``clk`` is the core clock and ``rst_n`` the synchronized core reset (asserted asynchronously, released
  on ``clk``). Control registers reset asynchronously to ``rst_n``. Datapath registers whose value is
  never read before being written carry no reset.
* SRAM address, data and control registers carry no reset. Each chip select is forced inactive
  while ``rst_n`` is low.
* A ``start`` is a one-cycle pulse; ``done`` is a one-cycle pulse with its outputs valid from that
  cycle until the next ``start``.
* Signed values are declared ``logic signed``. Buses are little-endian.
* Each gated group instantiates ``bre_clock_gate`` with ``scan_en`` as its test enable.

Modules
-------

================  =====================================================================================
module            role
================  =====================================================================================
bre               top: ports, reset synchronizers, units, memory wrappers and their port muxes
bre_reset_sync    two-stage reset synchronizer, asynchronous assert, ``test_mode`` bypass
bre_sync          N-stage synchronizer (parameter STAGES), no reset
bre_clock_gate    wrapper of sky130_fd_sc_hd__sdlclkp_4 (clk, enable, test_enable -> gclk)
bre_sram512       wrapper of sky130_sram_2kbyte_1rw1r_32x512_8, instance ``u_sram``
bre_sram256       wrapper of sky130_sram_1kbyte_1rw1r_32x256_8, instance ``u_sram``
bre_capture       sample port registers, window starts, bank writes
bre_bank_ctrl     bank states, burst contexts, drop and short handling, refinement order
bre_coarse        FFT engine, spectrum product and peak search
bre_correlator    pass sequencer, address generation, read registers, selects, NCO, derotation,
                  correlation multipliers and the twelve accumulators
bre_solver        Newton solver sequencer with bre_mul24 (x2), bre_divider and bre_cordic
bre_delay_split   split of D into k and u (registered)
bre_refine        iteration loop: passes, solver steps, stop rule, record assembly
bre_result        two record slots and the result stream
bre_regs          register file and memory windows
bre_ring_bridge   core side of the ring handshake
bre_ring_node     ring node (ring clock)
================  =====================================================================================

Memory wrappers
---------------

``bre_sram512`` (``bre_sram256`` alike with 8-bit addresses)::

    input  clk
    input  en0, we0, input [3:0] wmask0, input [8:0] addr0, input [31:0] wdata0, output [31:0] rdata0
    input  en1, input [8:0] addr1, output [31:0] rdata1

The ports are active high and go straight to the macro (csb = ~en, web = ~we). The macro samples
address and control at the rising edge, so the read data is taken into a read register at the next
rising edge. Burst-bank port 0 is shared by capture (write) and refinement (read), which never use
the same bank at once. Port 0 of ``u_rep``, ``u_der1``, ``u_der2`` and ``u_ref`` is shared by the
register file (only while idle) and the correlator or the coarse search. The top combines these by
enable: a port's address and data come from the user whose enable is set.

Burst banks are indexed 0 = ``u_bb0e``, 1 = ``u_bb0o``, 2 = ``u_bb1e``, 3 = ``u_bb1o``.

Correlator
----------

``bre_correlator``::

    input  clk, rst_n, scan_en
    input  start, bank, input [1:0] span_code
    input  signed [8:0] k, input [31:0] phase, input [31:0] freq, input [10:0] count
    output busy, done
    output bb_en[3:0], bb_addr[8:0]                  burst port 0 reads (one address for all four)
    input  bb_rdata[3:0][31:0]
    output rep_en0, rep_addr0[8:0], rep_en1, rep_addr1[8:0]   shared by u_rep, u_der1, u_der2
    input  rep_rdata0, rep_rdata1, der1_rdata0, der1_rdata1, der2_rdata0, der2_rdata1   [31:0]
    output signed [39:0] s0_re, s0_im, s1_re, s1_im, s2_re, s2_im,
                         t0_re, t0_im, t1_re, t1_im, t2_re, t2_im

Solver and split
----------------

``bre_solver``::

    input  clk, rst_n, scan_en
    input  start, input [1:0] span_code
    input  signed [39:0] s0_re ... t2_im                     the twelve sums
    input  signed [8:0] k, input signed [8:0] u, input signed [15:0] delay
    input  [31:0] freq, input [31:0] phase
    input  [15:0] clamp_delay, input [30:0] clamp_freq, input [15:0] thr_delay, input [31:0] thr_freq
    output done
    output signed [15:0] delay_new, output [31:0] freq_new, output [31:0] phase_new
    output converged, output [31:0] metric

``bre_delay_split``::

    input  clk, load, input signed [15:0] delay
    output signed [8:0] k, output signed [8:0] u        registered on load

Coarse search
-------------

``bre_coarse``::

    input  clk, rst_n, scan_en
    input  start, bank, input [31:0] hyp, input [31:0] detect_thr
    output busy, done
    output [6:0] lag, output [1:0] hyp_index, output [31:0] peak, output detected
    output bb1_en[3:0], bb1_addr[8:0]                burst port 1 reads
    input  bb1_rdata[3:0][31:0]
    output fftw_en0, fftw_we0, fftw_addr0[7:0], fftw_wdata0[31:0]
    output fftw_en1, fftw_addr1[7:0], input fftw_rdata1[31:0]
    output ref_en0, ref_addr0[7:0], input ref_rdata0[31:0]    twiddles
    output ref_en1, ref_addr1[7:0], input ref_rdata1[31:0]    spectrum

Ring
----

``bre_ring_node`` (on ``ring_clk``; ``ring_rst_n`` is its synchronized reset)::

    parameter NODE_ID = 4'h2
    input  ring_clk, ring_rst_n, core_rst_n                  core_rst_n: the raw rst_n port
    input  ring_in_valid, input [7:0] ring_in_data
    output ring_out_valid, output [7:0] ring_out_data
    output req, req_read, output [15:0] req_addr, output [31:0] req_wdata   held fields
    input  ack, input [31:0] rsp_rdata                                      from the core

``bre_ring_bridge`` (on ``clk``)::

    input  clk, rst_n, ring_rst_n_raw                       the raw ring_rst_n port
    input  req, req_read, input [15:0] req_addr, input [31:0] req_wdata
    output ack, output [31:0] rsp_rdata
    output acc_valid, acc_read, output [15:0] acc_addr, output [31:0] acc_wdata
    input  acc_ready, input [31:0] acc_rdata

``acc_valid`` is a one-cycle pulse. The register file answers with ``acc_ready`` (and the read data)
one cycle later for a register, and four cycles later for a memory window.

// Stage, butterfly and address sequencing of the coarse search.
module bre_fft_sequencer (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        bank,
  input  logic [31:0] hyp,
  output logic        busy,
  output logic        done,
  output logic        finish,
  output logic        forward,
  output logic        from_bank,
  output logic        radix2,
  output logic        spectrum,
  output logic        hold_load,
  output logic [1:0]  phase,
  output logic        twiddle_identity,
  output logic        twiddle_negate,
  output logic [3:0]  bank_select,
  output logic        peak_clear,
  output logic        peak_compare,
  output logic [3:0]  bb1_en,
  output logic [8:0]  bb1_addr,
  output logic        fftw_en0,
  output logic        fftw_we0,
  output logic [7:0]  fftw_addr0,
  output logic        fftw_en1,
  output logic [7:0]  fftw_addr1,
  output logic        ref_en0,
  output logic [7:0]  ref_addr0,
  output logic        ref_en1,
  output logic [7:0]  ref_addr1
);

  // Position of element i of a stage: i = 4t + q for radix 4, with the quarter length Q = 32, 8 or 2.
  function automatic logic [6:0] position_of(
    input logic [6:0] index,
    input logic       quarter32,
    input logic       quarter8,
    input logic       quarter2
  );
    if (quarter32) begin
      return {index[1:0], index[6:2]};
    end else if (quarter8) begin
      return {index[6:5], index[1:0], index[4:2]};
    end else if (quarter2) begin
      return {index[6:3], index[1:0], index[2]};
    end
    return index;
  endfunction

  // Twiddle exponent e = q j (32 / Q).
  function automatic logic [6:0] exponent_of(
    input logic [6:0] index,
    input logic       quarter32,
    input logic       quarter8
  );
    logic [4:0] step;

    if (quarter32) begin
      step = index[6:2];
    end else if (quarter8) begin
      step = {index[4:2], 2'b00};
    end else begin
      step = {index[2], 4'b0000};
    end
    return (index[0] ? 7'(step) : 7'd0) + (index[1] ? {1'b0, step, 1'b0} : 7'd0);
  endfunction

  logic       inverse;
  logic [1:0] step;
  logic [1:0] hypothesis;
  logic       search_bank;
  logic       read_active;
  logic [6:0] read_count;
  logic [5:1] issued;                  // read_active delayed by 1 to 5 cycles
  logic [6:0] twiddle_count;
  logic [1:0] input_count;
  logic       output_active;
  logic [1:0] output_count;
  logic [2:1] emitted;
  logic [6:0] write_count;
  logic [3:1] peak_valid;
  logic [3:0] finishing;
  logic       quarter32;
  logic       quarter8;
  logic       quarter2;
  logic       peak_stage;
  logic       last_stage;
  logic       input_valid;
  logic       group_end;
  logic       write_load;
  logic       stage_end;
  logic       twiddle_go;
  logic [6:0] twiddle_index;
  logic [6:0] exponent;
  logic [6:0] read_position;
  logic [6:0] write_position;
  logic [6:0] offset;                  // bin offset modulo 128
  logic [6:0] reference_bin;
  logic       twiddle_identity_a;
  logic       twiddle_negate_a;
  logic [3:0] bb1_en_q;
  logic       fftw_en0_q;
  logic       fftw_en1_q;
  logic       ref_en0_q;
  logic       ref_en1_q;

  // STAGE DECODE
  assign forward = !inverse;
  assign from_bank = !inverse && step == 2'd0;
  assign spectrum = inverse && step == 2'd0;
  assign radix2 = step == (inverse ? 2'd0 : 2'd3);
  assign peak_stage = inverse && step == 2'd3;
  assign quarter32 = step == (inverse ? 2'd3 : 2'd0);
  assign quarter8 = step == (inverse ? 2'd2 : 2'd1);
  assign quarter2 = step == (inverse ? 2'd1 : 2'd2);
  assign last_stage = peak_stage && hypothesis == 2'd3;

  // BUTTERFLY PHASES
  // Forward data reaches the butterfly from the read register, inverse data after the multiplier.
  assign input_valid = inverse ? issued[5] : issued[3];
  assign group_end = input_valid && (radix2 ? input_count[0] : input_count == 2'd3);
  assign hold_load = group_end;
  assign phase = output_count;

  // Forward outputs pass the multiplier after the butterfly, inverse outputs go straight to the write register.
  assign write_load = inverse ? output_active : emitted[2];
  assign stage_end = write_load && write_count == 7'd127;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      inverse <= 1'b0;
      step <= '0;
      hypothesis <= '0;
      search_bank <= 1'b0;
      read_active <= 1'b0;
      read_count <= '0;
      finishing <= '0;
    end else begin
      done <= finish;
      finishing <= {finishing[2:0], stage_end && last_stage};

      if (start && !busy) begin
        busy <= 1'b1;
        inverse <= 1'b0;
        step <= '0;
        hypothesis <= '0;
        search_bank <= bank;
        read_active <= 1'b1;
        read_count <= '0;
      end else begin
        if (finish) begin
          busy <= 1'b0;
        end

        if (read_active) begin
          read_count <= read_count + 7'd1;
          if (read_count == 7'd127) begin
            read_active <= 1'b0;
          end
        end

        // The next stage reads only after the last write of this one.
        if (stage_end && !last_stage) begin
          read_active <= 1'b1;
          read_count <= '0;
          step <= step + 2'd1;
          if (step == 2'd3) begin
            inverse <= 1'b1;
            if (inverse) begin
              hypothesis <= hypothesis + 2'd1;
            end
          end
        end
      end
    end
  end

  assign finish = finishing[3];

  // PIPELINE COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      twiddle_count <= '0;
      input_count <= '0;
      output_active <= 1'b0;
      output_count <= '0;
      emitted <= '0;
      write_count <= '0;
      peak_valid <= '0;
    end else begin
      issued <= {issued[4:1], read_active};
      emitted <= {emitted[1], output_active};
      peak_valid <= {peak_valid[2:1], write_load && peak_stage};

      if (start && !busy) begin
        twiddle_count <= '0;
        input_count <= '0;
        write_count <= '0;
      end else begin
        if (!inverse && issued[5]) begin
          twiddle_count <= twiddle_count + 7'd1;
        end
        if (input_valid) begin
          input_count <= input_count + 2'd1;
        end
        if (write_load) begin
          write_count <= write_count + 7'd1;
        end
      end

      if (group_end) begin
        output_active <= 1'b1;
        output_count <= '0;
      end else if (output_active) begin
        output_count <= output_count + 2'd1;
        if (output_count == (radix2 ? 2'd1 : 2'd3)) begin
          output_active <= 1'b0;
        end
      end
    end
  end

  assign peak_clear = start && !busy;
  assign peak_compare = peak_valid[3];

  // ADDRESSES
  // Forward twiddles are needed five cycles after the read, inverse twiddles and spectrum bins with it.
  assign twiddle_go = inverse ? read_active : issued[5];
  assign twiddle_index = inverse ? read_count : twiddle_count;
  assign exponent = exponent_of(twiddle_index, quarter32, quarter8);
  assign read_position = position_of(read_count, quarter32, quarter8, quarter2);
  assign write_position = position_of(write_count, quarter32, quarter8, quarter2);
  assign offset = hyp[8*hypothesis +: 7];
  assign reference_bin = {read_count[0], read_count[2:1], read_count[4:3], read_count[6:5]} - offset;

  always_ff @(posedge data_clk) begin
    bb1_addr <= {3'b000, read_position[6:1]};
    fftw_addr1 <= {inverse && !spectrum, read_position};
    fftw_addr0 <= {inverse, write_position};
    ref_addr0 <= {2'b10, exponent[5:0]};
    ref_addr1 <= {1'b0, reference_bin};
    twiddle_identity_a <= !spectrum && (radix2 || exponent == 7'd0);
    twiddle_negate_a <= !radix2 && exponent[6];
    twiddle_identity <= twiddle_identity_a;
    twiddle_negate <= twiddle_negate_a;
    bank_select <= bb1_en_q;
  end

  // MEMORY ENABLES
  // Enables reload every cycle, so they carry no reset and are forced low while rst_n is low.
  always_ff @(posedge clk) begin
    bb1_en_q <= (read_active && from_bank) ? 4'b0001 << {search_bank, read_position[0]} : 4'b0000;
    fftw_en1_q <= read_active && !from_bank;
    fftw_en0_q <= write_load && !peak_stage;
    ref_en0_q <= twiddle_go && !radix2 && exponent != 7'd0;
    ref_en1_q <= read_active && spectrum;
  end

  assign bb1_en = bb1_en_q & {4{rst_n}};
  assign fftw_en0 = fftw_en0_q && rst_n;
  assign fftw_we0 = fftw_en0;
  assign fftw_en1 = fftw_en1_q && rst_n;
  assign ref_en0 = ref_en0_q && rst_n;
  assign ref_en1 = ref_en1_q && rst_n;

endmodule

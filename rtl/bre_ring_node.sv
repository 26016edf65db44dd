// Register ring node: forwards every byte and turns this node's frames into core requests.
module bre_ring_node #(
  parameter logic [3:0] NODE_ID = 4'h2
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic        req_read,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata
);

  localparam int DEPTH = 10;
  localparam logic [15:0] STATUS_ADDR = 16'hFFFF;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_FIRST_CORE = 2'd1;   // first data byte of a core read
  localparam logic [1:0] KIND_FIRST_LOCAL = 2'd2;  // first data byte of a RING_STATUS read
  localparam logic [1:0] KIND_TAIL = 2'd3;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_rst_n_sync;
  logic core_in_reset;

  bre_sync #(
    .STAGES (3)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  bre_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_in_reset = ~core_rst_n_sync;

  // FRAME PARSER
  logic        synced;        // an idle cycle has been seen since the ring reset
  logic [2:0]  position;      // index of the next byte of the frame, 7 past the end
  logic        frame_ours;
  logic        frame_read;
  logic        frame_local;   // frame addresses RING_STATUS
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic        header;
  logic [6:1]  byte_ours;
  logic        frame_end;
  logic [15:0] addr_next;
  logic [31:0] data_next;
  logic        local_next;
  logic        read_point;
  logic        write_point;
  logic        clear_lost;

  assign header = ring_in_valid & synced & (position == 3'd0);
  assign frame_end = ~ring_in_valid;

  for (genvar k = 1; k <= 6; k++) begin : g_byte
    assign byte_ours[k] = ring_in_valid & frame_ours & (position == 3'(k));
  end

  assign addr_next[15:8] = byte_ours[1] ? ring_in_data : frame_addr[15:8];
  assign addr_next[7:0] = byte_ours[2] ? ring_in_data : frame_addr[7:0];
  assign data_next[31:24] = byte_ours[3] ? ring_in_data : frame_data[31:24];
  assign data_next[23:16] = byte_ours[4] ? ring_in_data : frame_data[23:16];
  assign data_next[15:8] = byte_ours[5] ? ring_in_data : frame_data[15:8];
  assign data_next[7:0] = byte_ours[6] ? ring_in_data : frame_data[7:0];
  assign local_next = byte_ours[2] ? (addr_next == STATUS_ADDR) : frame_local;

  assign read_point = byte_ours[2] & frame_read & ~local_next;
  assign write_point = byte_ours[6] & ~frame_read & ~frame_local;
  assign clear_lost = byte_ours[6] & ~frame_read & frame_local & ring_in_data[1];

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      synced <= 1'b0;
      position <= 3'd0;
      frame_ours <= 1'b0;
    end else begin
      if (frame_end)
        synced <= 1'b1;

      if (frame_end)
        position <= 3'd0;
      else if (synced && position != 3'd7)
        position <= position + 3'd1;

      if (frame_end)
        frame_ours <= 1'b0;
      else if (header)
        frame_ours <= ring_in_data[7:4] == NODE_ID;
    end

  always_ff @(posedge ring_clk) begin
    if (header)
      frame_read <= ring_in_data[3];
    frame_addr <= addr_next;
    frame_data <= data_next;
    frame_local <= local_next;
  end

  // REQUEST ISSUE
  logic        waiting;       // REQ issued, synchronized ACK not yet equal
  logic        request_lost;  // core reset seen while waiting
  logic        want_read;
  logic        want_write;
  logic        slot_full;     // a core read holds the data slot until its first data byte leaves
  logic        slot_mine;     // the slot belongs to the frame now being parsed
  logic        slot_sent;
  logic        slot_answered;
  logic        first_in;
  logic        slot_free;
  logic        read_wanted;
  logic        write_wanted;
  logic        take_slot;
  logic        can_issue;
  logic        issue_read;
  logic        issue_write;
  logic        issue;
  logic        answer_event;
  logic        lost_now;
  logic        read_answer_ok;
  logic        abort_slot;

  logic [DEPTH-2:0]      stage_valid;   // the output register is the last of the DEPTH stages
  logic [DEPTH-2:0][7:0] stage_data;
  logic [DEPTH-2:0][1:0] stage_kind;
  logic [DEPTH-2:0]      stage_owner;   // a first data byte whose frame holds the data slot

  assign can_issue = (req == ack_sync) & ~core_in_reset;
  assign answer_event = waiting & (req == ack_sync);
  assign lost_now = request_lost | core_in_reset;

  // Only the slot holder's first data byte frees the slot. A read cut after its first data byte
  // that never took the slot still carries a first data byte, and must not free the slot that a
  // later read holds.
  assign first_in = stage_valid[DEPTH-3] & (stage_kind[DEPTH-3] == KIND_FIRST_CORE) & stage_owner[DEPTH-3];
  assign slot_free = ~slot_full | first_in;
  assign read_wanted = read_point | want_read;
  assign write_wanted = write_point | want_write;
  // A read cut before its first data byte never frees a slot, so it must not take one. A read
  // that takes the slot after its first data byte marks that byte in the pipeline, which is
  // known only up to the seventh byte, so a longer frame takes no slot after it.
  assign take_slot = read_wanted & ~slot_mine & slot_free & (ring_in_valid | position > 3'd3)
                   & ~(ring_in_valid & position == 3'd7);

  assign issue_read = read_wanted & (slot_mine | take_slot) & can_issue;
  assign issue_write = write_wanted & can_issue;
  assign issue = issue_read | issue_write;

  assign read_answer_ok = answer_event & req_read & slot_sent & ~lost_now;
  assign abort_slot = frame_end & slot_mine & (position == 3'd3);

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      req <= 1'b0;
      waiting <= 1'b0;
      request_lost <= 1'b0;
      want_read <= 1'b0;
      want_write <= 1'b0;
    end else begin
      if (issue) begin
        req <= ~req;
        waiting <= 1'b1;
        request_lost <= 1'b0;
      end else begin
        if (answer_event)
          waiting <= 1'b0;
        if (waiting && core_in_reset)
          request_lost <= 1'b1;
      end

      // Requests not issued by the end of their frame are dropped
      want_read <= read_wanted & ~issue_read & ~frame_end;
      want_write <= write_wanted & ~issue_write & ~frame_end;
    end

  always_ff @(posedge ring_clk)
    if (issue) begin
      req_read <= issue_read;
      req_addr <= addr_next;
      req_wdata <= data_next;
    end

  // READ DATA SLOT
  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      slot_full <= 1'b0;
      slot_mine <= 1'b0;
      slot_sent <= 1'b0;
      slot_answered <= 1'b0;
    end else begin
      if (take_slot) begin
        slot_full <= 1'b1;
        slot_sent <= issue_read;
        slot_answered <= 1'b0;
      end else if (first_in || abort_slot) begin
        slot_full <= 1'b0;
        slot_sent <= 1'b0;
        slot_answered <= 1'b0;
      end else begin
        if (issue_read)
          slot_sent <= 1'b1;
        if (read_answer_ok)
          slot_answered <= 1'b1;
      end

      if (frame_end)
        slot_mine <= 1'b0;
      else if (take_slot)
        slot_mine <= 1'b1;
    end

  // FORWARDING PIPELINE
  logic [1:0]       kind_in;
  logic             owner_in;
  logic [DEPTH-2:0] owner_late;   // the first data byte of a read that takes the slot late

  always_comb begin
    kind_in = KIND_FORWARD;
    if (frame_ours && frame_read) begin
      if (position == 3'd3)
        kind_in = frame_local ? KIND_FIRST_LOCAL : KIND_FIRST_CORE;
      else if (position == 3'd4 || position == 3'd5 || position == 3'd6)
        kind_in = KIND_TAIL;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-3:0], ring_in_valid & synced};

  always_ff @(posedge ring_clk) begin
    stage_data <= {stage_data[DEPTH-3:0], ring_in_data};
    stage_kind <= {stage_kind[DEPTH-3:0], kind_in};
  end

  // At position p (4 to 7) the frame's first data byte is in stage p - 4, and moves to p - 3.
  assign owner_in = (kind_in == KIND_FIRST_CORE) & (slot_mine | take_slot);

  always_comb begin
    owner_late = '0;
    if (take_slot && position > 3'd3)
      owner_late[position - 3'd3] = 1'b1;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      stage_owner <= '0;
    else
      stage_owner <= {stage_owner[DEPTH-3:0], owner_in} | owner_late;

  // READ DATA SUBSTITUTION
  logic        out_sent;
  logic        out_answered;
  logic        read_ok;
  logic        last_valid;
  logic [1:0]  last_kind;
  logic        last_owner;
  logic [23:0] tail;
  logic        lost;
  logic [7:0]  out_byte;

  assign last_valid = stage_valid[DEPTH-2];
  assign last_kind = stage_kind[DEPTH-2];
  assign last_owner = stage_owner[DEPTH-2];

  always_ff @(posedge ring_clk)
    if (first_in) begin
      out_sent <= slot_sent;
      out_answered <= slot_answered | read_answer_ok;
    end

  // An answer seen in the cycle before the edge that loads the first data byte into the output
  // register is still in time, because that byte is taken straight from the held response. The
  // response stays put until the tail is loaded, since the next read leaves no earlier than this
  // edge and needs five core cycles to reach the bridge.
  assign read_ok = out_answered | (out_sent & answer_event & ~lost_now);

  always_ff @(posedge ring_clk)
    if (last_valid) begin
      if (last_kind == KIND_FIRST_CORE)
        tail <= (last_owner & read_ok) ? rsp_rdata[23:0] : 24'd0;
      else if (last_kind == KIND_FIRST_LOCAL)
        tail <= {22'd0, lost, core_in_reset};
      else if (last_kind == KIND_TAIL)
        tail <= {tail[15:0], 8'd0};
    end

  assign out_byte = (last_kind == KIND_FORWARD)                ? stage_data[DEPTH-2] :
                    (last_kind == KIND_TAIL)                   ? tail[23:16] :
                    (last_kind == KIND_FIRST_CORE && last_owner && read_ok) ? rsp_rdata[31:24] :
                                                                 8'd0;

  // OUTPUT REGISTER
  // The held response crosses from the core clock, so it is registered here and never reaches the
  // output pins through logic.
  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= last_valid;

  always_ff @(posedge ring_clk)
    ring_out_data <= last_valid ? out_byte : 8'd0;

  // RING STATUS
  logic lost_set;

  assign lost_set = (answer_event & ~req_read & lost_now)
                  | (frame_end & want_write & ~issue_write)
                  | (frame_end & want_read & ~issue_read & (position == 3'd7))
                  | (last_valid & (last_kind == KIND_FIRST_CORE) & last_owner & ~read_ok);

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      lost <= 1'b0;
    else
      lost <= lost_set | (lost & ~clear_lost);

endmodule

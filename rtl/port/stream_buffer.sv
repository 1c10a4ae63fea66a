// Stream buffer
module stream_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_header,
  input  logic         write_payload,
  input  logic         write_audio,
  input  logic         write_poison,
  input  logic         switch_strobe,
  input  logic         switch_changed,

  input  logic         read,
  input  logic         discard,
  output logic         read_header,
  output logic         read_audio,
  output logic         read_poison,
  output logic [127:0] read_data,

  output logic [7:0]   fill_level,
  output logic         fill_one_or_more,
  output logic         fill_two_or_more,
  output logic         fill_three_or_more,
  output logic         fill_four_or_more,
  output logic         header_at_read,
  output logic         header_after_read,
  output logic         drain_zero,
  output logic         drain_one,
  output logic [7:0]   overflow_count
);

  logic [7:0] write_count;
  logic [7:0] read_count;
  logic [7:0] boundary;
  logic       fill_full;
  logic       fill_almost_full;
  logic       write_previous;
  logic       full;
  logic       write_enable;
  logic       sdp_full;
  logic       poison_full;
  logic       sdp_push;
  logic       poison_push;
  logic       overflow_event;
  logic [7:0] fill_next;
  logic [7:0] drain_next;
  logic       read_pending;
  logic [7:0] read_position;
  logic       queued_poison;
  logic       spill_valid;
  logic [7:0] spill_position;
  logic [7:0] spill_distance;
  logic       spill_cover;
  logic [1:0] sdp_due;
  logic       sdp_queued;
  logic       sdp_continue;
  logic       sdp_cut;
  logic       sdp_withdraw;
  logic       head_valid;
  logic [7:0] head_position;

  // Refuse a write that could reach the entry read this cycle
  assign full = fill_full || (fill_almost_full && write_previous);
  assign write_enable = write_valid && !full;

  // Queue SDP starts and poisoned beats, or pass them as data
  assign sdp_push = write_enable && write_header && !sdp_full;
  assign poison_push = write_enable && write_poison && !poison_full;
  assign overflow_event = write_valid && (full || (write_header && sdp_full) || (write_poison && poison_full));

  // Take an SDP back out of the queue when a lost or foreign beat cuts it, or
  // when a switch changes the stream before it ends, so that its kept beats
  // leave as data
  assign sdp_continue = write_enable && !write_header && write_payload && sdp_due != 2'd0;
  assign sdp_cut = sdp_due != 2'd0 && ((write_valid && !sdp_continue) || (switch_strobe && switch_changed));
  assign sdp_withdraw = sdp_cut && sdp_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdp_due <= '0;
      sdp_queued <= 1'b0;
    end else if (write_enable && write_header) begin
      sdp_due <= 2'd2;
      sdp_queued <= !sdp_full;
    end else if (sdp_cut) begin
      sdp_due <= '0;
      sdp_queued <= 1'b0;
    end else if (sdp_continue) begin
      sdp_due <= sdp_due - 1'b1;
    end
  end

  // Write and read counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count <= '0;
      boundary <= '0;
      write_previous <= 1'b0;
    end else begin
      write_previous <= write_enable;
      if (write_enable) begin
        write_count <= write_count + 1'b1;
      end
      if (discard) begin
        read_count <= boundary;
      end else if (read) begin
        read_count <= read_count + 1'b1;
      end
      if (switch_strobe) begin
        boundary <= write_count;
      end
    end
  end

  // Fill and drain levels, one cycle behind the counts
  assign fill_next = write_count - read_count;
  assign drain_next = (switch_strobe ? write_count : boundary) - read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_level <= '0;
      fill_one_or_more <= 1'b0;
      fill_two_or_more <= 1'b0;
      fill_three_or_more <= 1'b0;
      fill_four_or_more <= 1'b0;
      fill_almost_full <= 1'b0;
      fill_full <= 1'b0;
      drain_zero <= 1'b1;
      drain_one <= 1'b0;
    end else begin
      fill_level <= fill_next;
      fill_one_or_more <= fill_next != 8'd0;
      fill_two_or_more <= fill_next > 8'd1;
      fill_three_or_more <= fill_next > 8'd2;
      fill_four_or_more <= fill_next > 8'd3;
      fill_almost_full <= fill_next == 8'd127;
      fill_full <= fill_next[7];
      drain_zero <= drain_next == 8'd0;
      drain_one <= drain_next == 8'd1;
    end
  end

  // Overflow count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (overflow_event && overflow_count != 8'hFF) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  // Read position of the beat decided last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_position <= read_count;
    end
  end

  stream_ram u_stream_ram (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_count[6:0]),
    .write_data(write_data),
    .read_enable(read_pending),
    .read_address(read_position[6:0]),
    .read_data(read_data)
  );

  // SDP start queue
  position_queue #(.DEPTH(8)) u_sdp_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(sdp_push),
    .push_position(write_count),
    .push_flag(write_audio),
    .withdraw(sdp_withdraw),
    .full(sdp_full),
    .match_valid(read_pending),
    .match_position(read_position),
    .hit(read_header),
    .hit_flag(read_audio),
    .head_valid(head_valid),
    .head_position(head_position),
    .mark(switch_strobe),
    .discard(discard)
  );

  // Poisoned beat queue
  position_queue #(.DEPTH(4)) u_poison_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(poison_push),
    .push_position(write_count),
    .push_flag(1'b0),
    .withdraw(1'b0),
    .full(poison_full),
    .match_valid(read_pending),
    .match_position(read_position),
    .hit(queued_poison),
    .hit_flag(),
    .head_valid(),
    .head_position(),
    .mark(switch_strobe),
    .discard(discard)
  );

  // Tell the builder whether the next beat to read starts an SDP
  // Queued SDPs stand at least three positions apart, so the oldest entry is
  // the only one that can match, even in the cycle before it is popped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_at_read <= 1'b0;
      header_after_read <= 1'b0;
    end else begin
      header_at_read <= head_valid && head_position == read_count;
      header_after_read <= head_valid && head_position == read_count + 8'd1;
    end
  end

  // Keep the last poisoned beat that the queue refused. Every beat up to it
  // leaves poisoned, so that damaged data never goes out under good parity.
  assign spill_distance = spill_position - read_position;
  assign spill_cover = spill_valid && !spill_distance[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_position <= '0;
    end else if (write_enable && write_poison && poison_full) begin
      spill_valid <= 1'b1;
      spill_position <= write_count;
    end else if ((read_pending && spill_distance == '0) || spill_distance[7]) begin
      spill_valid <= 1'b0;
    end
  end

  assign read_poison = queued_poison || (read_pending && spill_cover);

endmodule

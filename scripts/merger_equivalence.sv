// Frozen and current event merger side by side on the same inputs, for the equivalence proof.
module merger_equivalence (
  input  logic             clk,
  input  logic             reset_next,
  input  logic             reset_now,
  input  logic [3:0][63:0] up_data_next,
  input  logic [3:0]       up_valid_next,
  input  logic [3:0]       bus_resetting_next,
  input  logic [3:0]       bus_hold_next_next,
  input  logic [31:0]      time_count_next,
  input  logic [3:0]       credit_taken_next,
  input  logic             top_record_next,
  input  logic [15:0]      top_address_next,
  input  logic [31:0]      top_value_next,
  input  logic             write_accept_next,
  input  logic [9:0]       free_words_next
);

  // INPUT REGISTERS
  // Every input of the merger comes from a register of the top, so the inputs here change only at
  // rising edges. The core reset is low in the first cycle and is released at a rising edge, but it can
  // be asserted at any step, as the synchronizer's asynchronous reset does.
  logic             reset_released = 1'b0;
  logic             rst_n;
  logic [3:0][63:0] up_data;
  logic [3:0]       up_valid;
  logic [3:0]       bus_resetting;
  logic [3:0]       bus_hold_next;
  logic [31:0]      time_count;
  logic [3:0]       credit_taken;
  logic             write_accept;
  logic [9:0]       free_words;
  logic             top_record_valid;
  logic [15:0]      top_record_address;
  logic [31:0]      top_record_value;
  logic             top_taken_frozen;

  always_ff @(posedge clk) begin
    reset_released <= !reset_next;
    up_data <= up_data_next;
    up_valid <= up_valid_next;
    bus_resetting <= bus_resetting_next;
    bus_hold_next <= bus_hold_next_next;
    time_count <= time_count_next;
    credit_taken <= credit_taken_next;
    write_accept <= write_accept_next;
    free_words <= free_words_next;
  end

  assign rst_n = reset_released & !reset_now;

  // The command router holds a TOP_REG record, address and value, until the merger takes it, and
  // drops it on the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_record_valid <= 1'b0;
    end else if (!top_record_valid || top_taken_frozen) begin
      top_record_valid <= top_record_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!top_record_valid || top_taken_frozen) begin
      top_record_address <= top_address_next;
      top_record_value <= top_value_next;
    end
  end

  // MERGERS
  // scan_en is held low: a scan shift rewrites the receivers' entries under the current merger's copies.
  logic [3:0]  up_ready_frozen, up_ready_current;
  logic [3:0]  credit_pending_frozen, credit_pending_current;
  logic [3:0]  response_seen_frozen, response_seen_current;
  logic        top_taken_current;
  logic        write_valid_frozen, write_valid_current;
  logic [31:0] write_data_frozen, write_data_current;
  logic        write_last_frozen, write_last_current;
  logic [15:0] drop_events_frozen, drop_events_current;
  logic [15:0] drop_envelope_frozen, drop_envelope_current;
  logic [15:0] drop_other_frozen, drop_other_current;
  logic        fifo_drop_frozen, fifo_drop_current;
  logic        receiver_drop_frozen, receiver_drop_current;

  event_merger_frozen u_frozen (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .up_data            (up_data),
    .up_valid           (up_valid),
    .up_ready           (up_ready_frozen),
    .bus_resetting      (bus_resetting),
    .bus_hold_next      (bus_hold_next),
    .time_count         (time_count),
    .credit_pending     (credit_pending_frozen),
    .credit_taken       (credit_taken),
    .response_seen      (response_seen_frozen),
    .top_record_valid   (top_record_valid),
    .top_record_address (top_record_address),
    .top_record_value   (top_record_value),
    .top_record_taken   (top_taken_frozen),
    .write_valid        (write_valid_frozen),
    .write_data         (write_data_frozen),
    .write_last         (write_last_frozen),
    .write_accept       (write_accept),
    .free_words         (free_words),
    .drop_events        (drop_events_frozen),
    .drop_envelope      (drop_envelope_frozen),
    .drop_other         (drop_other_frozen),
    .fifo_drop          (fifo_drop_frozen),
    .receiver_drop      (receiver_drop_frozen)
  );

  event_merger u_current (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .up_data            (up_data),
    .up_valid           (up_valid),
    .up_ready           (up_ready_current),
    .bus_resetting      (bus_resetting),
    .bus_hold_next      (bus_hold_next),
    .time_count         (time_count),
    .credit_pending     (credit_pending_current),
    .credit_taken       (credit_taken),
    .response_seen      (response_seen_current),
    .top_record_valid   (top_record_valid),
    .top_record_address (top_record_address),
    .top_record_value   (top_record_value),
    .top_record_taken   (top_taken_current),
    .write_valid        (write_valid_current),
    .write_data         (write_data_current),
    .write_last         (write_last_current),
    .write_accept       (write_accept),
    .free_words         (free_words),
    .drop_events        (drop_events_current),
    .drop_envelope      (drop_envelope_current),
    .drop_other         (drop_other_current),
    .fifo_drop          (fifo_drop_current),
    .receiver_drop      (receiver_drop_current)
  );

  // OUTPUTS
  // write_data is a don't-care while write_valid is low: the frozen merger shows the header of whatever
  // stands at the head of bus 0 there.
  output_ports: assert property (@(posedge clk)
    up_ready_frozen == up_ready_current && credit_pending_frozen == credit_pending_current
    && response_seen_frozen == response_seen_current && top_taken_frozen == top_taken_current
    && write_valid_frozen == write_valid_current && write_last_frozen == write_last_current
    && fifo_drop_frozen == fifo_drop_current && receiver_drop_frozen == receiver_drop_current);

  output_drops: assert property (@(posedge clk)
    drop_events_frozen == drop_events_current && drop_envelope_frozen == drop_envelope_current
    && drop_other_frozen == drop_other_current);

  output_data: assert property (@(posedge clk)
    !write_valid_frozen || write_data_frozen == write_data_current);

  // INVARIANTS
  // Induction needs the two copies' state tied together, each relation proved like the outputs.
  state_links: assert property (@(posedge clk)
    u_frozen.link_valid == u_current.link_valid && u_frozen.link_message == u_current.link_message
    && u_frozen.ready_before == u_current.ready_before && u_frozen.stamp_time == u_current.stamp_time);

  state_credits: assert property (@(posedge clk)
    u_frozen.credit_turn == u_current.credit_turn
    && u_frozen.credit_outstanding == u_current.credit_outstanding
    && u_frozen.envelope_count == u_current.envelope_count);

  state_drops: assert property (@(posedge clk)
    u_frozen.event_increment == u_current.event_increment
    && u_frozen.envelope_increment == u_current.envelope_increment
    && u_frozen.other_increment == u_current.other_increment);

  state_writer: assert property (@(posedge clk)
    u_frozen.writer_active == u_current.writer_active && u_frozen.writer_source == u_current.writer_source
    && u_frozen.writer_index == u_current.writer_index && u_frozen.writer_source <= 3'd4
    && (u_current.writer_active || u_current.serving == 5'd0)
    && (!u_frozen.writer_active || u_frozen.writer_source != 3'd4 || top_record_valid)
    && (!u_frozen.writer_active || u_frozen.record_event || u_frozen.writer_index <= 2'd1));

  for (genvar b = 0; b < 4; b++) begin : gen_bus
    logic [1:0] read_pointer;
    logic [2:0] count;

    assign read_pointer = u_frozen.gen_receiver[b].read_pointer;
    assign count = u_frozen.receive_count[b];

    state_queue: assert property (@(posedge clk)
      count == u_current.receive_count[b] && count <= 3'd4
      && u_frozen.gen_receiver[b].write_pointer == u_current.gen_receiver[b].write_pointer
      && u_frozen.gen_receiver[b].write_pointer == read_pointer + count[1:0]
      && u_current.gen_receiver[b].read_select == 4'b0001 << read_pointer
      && (!u_frozen.writer_active || u_frozen.writer_source != 3'(b) || count != 3'd0));

    // Entries outside the queue were never written or were already read, and differ between the copies.
    for (genvar i = 0; i < 4; i++) begin : gen_entry
      logic [1:0] offset;

      assign offset = 2'(i) - read_pointer;

      state_entry: assert property (@(posedge clk)
        {1'b0, offset} >= count
        || u_frozen.gen_receiver[b].entry[95*i +: 95] == u_current.gen_receiver[b].entry[95*i +: 95]);
    end
  end

  // COVERS
  logic [4:0] popped_before;

  always_ff @(posedge clk) begin
    popped_before <= u_frozen.source_pop;
  end

  event_record: cover property (@(posedge clk)
    rst_n && write_valid_frozen && write_accept && write_last_frozen && u_frozen.writer_source != 3'd4
    && u_frozen.record_event);

  same_bus_again: cover property (@(posedge clk)
    rst_n && write_valid_frozen && write_accept && u_frozen.writer_index == 2'd0
    && u_frozen.writer_source != 3'd4 && popped_before[u_frozen.writer_source]);

endmodule

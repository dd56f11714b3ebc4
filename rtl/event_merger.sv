// Link receivers with timestamps, readout credits and the host FIFO record writer.
module event_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // up links
  input  logic [3:0][63:0] up_data,
  input  logic [3:0]       up_valid,
  output logic [3:0]       up_ready,
  input  logic [3:0]       bus_resetting,
  input  logic [3:0]       bus_hold_next,
  input  logic [31:0]      time_count,
  // credits and responses
  output logic [3:0]       credit_pending,
  input  logic [3:0]       credit_taken,
  output logic [3:0]       response_seen,
  // TOP_REG record
  input  logic             top_record_valid,
  input  logic [15:0]      top_record_address,
  input  logic [31:0]      top_record_value,
  output logic             top_record_taken,
  // host FIFO
  output logic             write_valid,
  output logic [31:0]      write_data,
  output logic             write_last,
  input  logic             write_accept,
  input  logic [9:0]       free_words,
  // drops
  output logic [15:0]      drop_events,
  output logic [15:0]      drop_envelope,
  output logic [15:0]      drop_other,
  output logic             fifo_drop,
  output logic             receiver_drop
);

  localparam logic [2:0] OP_EVENT = 3'd1;
  localparam logic [2:0] OP_RESPONSE = 3'd2;
  localparam logic [2:0] OP_ENVELOPE = 3'd4;
  localparam logic [2:0] OP_TOP_REG = 3'd5;

  // LINK INPUT REGISTERS
  // stamp_time is TIME of the cycle in which the message stood at up_data.
  logic [3:0]       link_valid;
  logic [3:0][62:0] link_message;
  logic [31:0]      stamp_time;
  logic [3:0]       ready_before;     // up_ready one cycle earlier, as the partition sees it

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 4'd0;
      link_message <= '0;
      up_ready <= 4'd0;
      ready_before <= 4'd0;
      stamp_time <= 32'd0;
    end else begin
      link_valid <= up_valid & ready_before;
      ready_before <= up_ready;
      link_message <= {up_data[3][62:0], up_data[2][62:0], up_data[1][62:0], up_data[0][62:0]};
      up_ready <= ~bus_hold_next;
      stamp_time <= time_count;
    end
  end

  // RECEIVERS
  logic [3:0][2:0]  receive_count;
  logic [3:0][2:0]  envelope_count;
  logic [3:0][1:0]  credit_outstanding;
  logic [3:0][94:0] head_entry;
  logic [4:0][30:0] following_upper;  // op and header fields once the writer has popped its own source
  logic [4:0]       serving;          // one-hot source of the record being written
  logic             record_envelope;
  logic [3:0]       receive_drop;
  logic [3:0]       credit_grant;
  logic [4:0]       source_pop;
  logic [3:0][2:0]  link_op;

  for (genvar b = 0; b < 4; b++) begin : gen_receiver
    wire [379:0] entry;               // four entries of 95 bits
    logic [1:0]       write_pointer;
    logic [3:0]       read_select;      // one-hot head entry
    logic [3:0]       following_select;
    logic [94:0]      head;
    logic [30:0]      following;
    logic             accept;
    logic             envelope_return;

    assign link_op[b] = link_message[b][62:60];
    assign accept = link_valid[b] & (receive_count[b] != 3'd4);
    assign receive_drop[b] = link_valid[b] & (receive_count[b] == 3'd4);
    assign response_seen[b] = link_valid[b] & (link_op[b] == OP_RESPONSE);
    assign envelope_return = link_valid[b] & (link_op[b] == OP_ENVELOPE);

    for (genvar i = 0; i < 4; i++) begin : gen_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (accept & (write_pointer == 2'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [94:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= {link_message[b], stamp_time};
      end

      assign entry[95*i +: 95] = stored;
    end

    assign following_select = serving[b] ? {read_select[2:0], read_select[3]} : read_select;

    always_comb begin
      head = 95'd0;
      following = 31'd0;
      for (int i = 0; i < 4; i++) begin
        head = head | ({95{read_select[i]}} & entry[95*i +: 95]);
        following = following | ({31{following_select[i]}} & entry[95*i + 64 +: 31]);
      end
    end

    assign head_entry[b] = head;
    assign following_upper[b] = following;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_select <= 4'b0001;
        receive_count[b] <= 3'd0;
        envelope_count[b] <= 3'd0;
        credit_outstanding[b] <= 2'd0;
        credit_pending[b] <= 1'b0;
      end else begin
        if (accept) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (source_pop[b]) begin
          read_select <= {read_select[2:0], read_select[3]};
        end
        receive_count[b] <= receive_count[b] + {2'd0, accept} - {2'd0, source_pop[b]};
        envelope_count[b] <= envelope_count[b] + {2'd0, accept & (link_op[b] == OP_ENVELOPE)}
                           - {2'd0, source_pop[b] & record_envelope};
        if (bus_resetting[b]) begin
          credit_outstanding[b] <= 2'd0;
          credit_pending[b] <= 1'b0;
        end else begin
          credit_outstanding[b] <= credit_outstanding[b] + {1'b0, credit_grant[b]}
                                 - {1'b0, envelope_return};
          credit_pending[b] <= (credit_pending[b] & ~credit_taken[b]) | credit_grant[b];
        end
      end
    end
  end

  // CREDIT GRANTS
  // One bus is looked at per cycle, so a grant always sees the one before it.
  logic [1:0]  credit_turn;
  logic [4:0]  envelope_total;
  logic [10:0] credit_reserve;
  logic        credit_room;

  always_comb begin
    envelope_total = 5'd0;
    for (int b = 0; b < 4; b++) begin
      envelope_total = envelope_total + {3'd0, credit_outstanding[b]} + {2'd0, envelope_count[b]};
    end
  end

  // 64 words for other records, and two for each envelope record that can still arrive
  assign credit_reserve = 11'd64 + {5'd0, envelope_total, 1'b0} + 11'd2;
  assign credit_room = ({1'b0, free_words} >= credit_reserve);

  for (genvar b = 0; b < 4; b++) begin : gen_grant
    logic [3:0] free_entries;

    assign free_entries = 4'd4 - {1'b0, receive_count[b]};
    assign credit_grant[b] = (credit_turn == b) & ~credit_pending[b] & ~bus_resetting[b]
                           & (credit_outstanding[b] < 2'd2)
                           & (free_entries >= 4'd4 + {2'd0, credit_outstanding[b]})
                           & credit_room;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_turn <= 2'd0;
    end else begin
      credit_turn <= credit_turn + 2'd1;
    end
  end

  // RECORD SOURCES
  // Sources 0 to 3 are the receivers, source 4 the router's TOP_REG record.
  logic [4:0][2:0]  source_op;
  logic [4:0][59:0] source_message;
  logic [4:0][31:0] source_stamp;

  for (genvar b = 0; b < 4; b++) begin : gen_source
    assign source_op[b] = head_entry[b][94:92];
    assign source_message[b] = head_entry[b][91:32];
    assign source_stamp[b] = head_entry[b][31:0];
  end

  assign source_op[4] = OP_TOP_REG;
  assign source_message[4] = {12'd0, top_record_address, top_record_value};
  assign source_stamp[4] = 32'd0;
  assign following_upper[4] = {OP_TOP_REG, source_message[4][59:32]};
  assign top_record_taken = source_pop[4];

  // RECORD WRITER
  logic        writer_active;
  logic [2:0]  writer_source;
  logic [1:0]  writer_index;
  logic        writer_header;       // active with the header next
  logic [2:0]  record_op;
  logic        record_event;
  logic [27:0] record_upper;        // message bits 59:32, for the header
  logic [31:0] record_lower;        // message bits 31:0
  logic [31:0] record_stamp;
  logic [59:0] record_message;
  logic        record_room;
  logic        record_drop;
  logic        record_finish;

  assign record_message = {record_upper, record_lower};
  // write_last is only set while the writer is active, and never at the header.
  assign record_room = (free_words[9:2] != 8'd0) | (~record_event & free_words[1]);
  assign record_drop = writer_header & ~record_room;
  assign write_valid = writer_header ? record_room : writer_active;
  assign record_finish = record_drop | (write_accept & write_last);

  // NEXT RECORD
  // The next source is chosen from registers alone, so the choice runs beside the current record's finish
  // rather than after it. It is only taken when the writer is idle or finishing, and a finishing writer
  // pops exactly its own source, which leaves that receiver's second entry at the head.
  logic [4:0]  source_waiting;
  logic [4:0]  source_above;
  logic [4:0]  candidates;
  logic [4:0]  next_grant;
  logic [2:0]  next_source;
  logic [30:0] next_upper;

  assign source_pop = {5{record_finish}} & serving;

  for (genvar b = 0; b < 4; b++) begin : gen_waiting
    assign source_waiting[b] = serving[b] ? (receive_count[b] > 3'd1) : (receive_count[b] != 3'd0);
  end

  assign source_waiting[4] = top_record_valid & ~serving[4];

  assign source_above = 5'b11110 << writer_source;

  // Round robin: the first source after the last one served.
  assign candidates = ((source_waiting & source_above) != 5'd0) ? (source_waiting & source_above)
                                                                 : source_waiting;

  assign next_grant = candidates & ~(candidates - 5'd1);

  always_comb begin
    next_source = 3'd0;
    next_upper = 31'd0;
    for (int s = 0; s < 5; s++) begin
      next_source = next_source | ({3{next_grant[s]}} & s[2:0]);
      next_upper = next_upper | ({31{next_grant[s]}} & following_upper[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_source <= 3'd0;
      serving <= 5'd0;
      writer_index <= 2'd0;
      writer_header <= 1'b0;
      record_op <= 3'd0;
      record_event <= 1'b0;
      record_envelope <= 1'b0;
      record_upper <= 28'd0;
      write_last <= 1'b0;
    end else if (~writer_active | record_finish) begin
      writer_active <= (source_waiting != 5'd0);
      writer_source <= next_source;
      serving <= next_grant;
      writer_index <= 2'd0;
      writer_header <= (source_waiting != 5'd0);
      {record_op, record_upper} <= next_upper;
      record_event <= (next_upper[30:28] == OP_EVENT);
      record_envelope <= (next_upper[30:28] == OP_ENVELOPE);
      write_last <= 1'b0;
    end else if (write_valid & write_accept) begin
      writer_index <= writer_index + 2'd1;
      writer_header <= 1'b0;
      write_last <= record_event ? (writer_index == 2'd2) : (writer_index == 2'd0);
    end
  end

  // The rest of the record is copied while its header waits, from the head that stays in place until
  // the record is finished. Its select is a register, unlike the header fields' above.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_lower <= 32'd0;
      record_stamp <= 32'd0;
    end else if (writer_index == 2'd0) begin
      record_lower <= source_message[writer_source][31:0];
      record_stamp <= source_stamp[writer_source];
    end
  end

  // RECORD WORDS
  logic [31:0] header_word;

  assign header_word = {1'b0, record_op, writer_source[1:0], record_message[59:58],
                        record_event ? 4'd3 : 4'd1,
                        record_event ? {2'd0, record_message[57:40]} : {4'd0, record_message[47:32]}};

  always_comb begin
    case (writer_index)
      2'd0: write_data = header_word;
      2'd1: write_data = record_event ? {8'd0, record_message[23:0]} : record_message[31:0];
      2'd2: write_data = {16'd0, record_message[39:24]};
      default: write_data = record_stamp;
    endcase
  end

  // DROP COUNTERS
  // Up to five drops of one kind can meet in a cycle, so the counts are summed
  // first and added one cycle later.
  logic [2:0]  event_next;
  logic [2:0]  envelope_next;
  logic [2:0]  other_next;
  logic [2:0]  event_increment;
  logic [2:0]  envelope_increment;
  logic [2:0]  other_increment;
  logic [16:0] event_sum;
  logic [16:0] envelope_sum;
  logic [16:0] other_sum;

  assign fifo_drop = record_drop;
  assign receiver_drop = (receive_drop != 4'd0);

  always_comb begin
    event_next = {2'd0, record_drop & record_event};
    envelope_next = {2'd0, record_drop & (record_op == OP_ENVELOPE)};
    other_next = {2'd0, record_drop & ~record_event & (record_op != OP_ENVELOPE)};
    for (int b = 0; b < 4; b++) begin
      event_next = event_next + {2'd0, receive_drop[b] & (link_op[b] == OP_EVENT)};
      envelope_next = envelope_next + {2'd0, receive_drop[b] & (link_op[b] == OP_ENVELOPE)};
      other_next = other_next + {2'd0, receive_drop[b] & (link_op[b] != OP_EVENT) & (link_op[b] != OP_ENVELOPE)};
    end
  end

  assign event_sum = {1'b0, drop_events} + {14'd0, event_increment};
  assign envelope_sum = {1'b0, drop_envelope} + {14'd0, envelope_increment};
  assign other_sum = {1'b0, drop_other} + {14'd0, other_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_increment <= 3'd0;
      envelope_increment <= 3'd0;
      other_increment <= 3'd0;
      drop_events <= 16'd0;
      drop_envelope <= 16'd0;
      drop_other <= 16'd0;
    end else begin
      event_increment <= event_next;
      envelope_increment <= envelope_next;
      other_increment <= other_next;
      drop_events <= event_sum[16] ? 16'hFFFF : event_sum[15:0];
      drop_envelope <= envelope_sum[16] ? 16'hFFFF : envelope_sum[15:0];
      drop_other <= other_sum[16] ? 16'hFFFF : other_sum[15:0];
    end
  end

  // ASSERTIONS
  // The writer's copies must match the head of its source for the whole record.
  assert property (@(posedge clk)
    !rst_n || !writer_active
    || ({record_op, record_upper} == {source_op[writer_source], source_message[writer_source][59:32]}
        && record_event == (record_op == OP_EVENT) && record_envelope == (record_op == OP_ENVELOPE)
        && serving == 5'(1 << writer_source)
        && write_last == (writer_index == (record_event ? 2'd3 : 2'd1))
        && writer_header == (writer_index == 2'd0)));

  assert property (@(posedge clk) !rst_n || writer_active || !(writer_header || write_last));

  assert property (@(posedge clk)
    !rst_n || !writer_active || writer_index == 2'd0
    || {record_lower, record_stamp} == {source_message[writer_source][31:0], source_stamp[writer_source]});

endmodule

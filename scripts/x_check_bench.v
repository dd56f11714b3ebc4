`timescale 1ns/1ps

`ifndef EXPECTED_ID
`define EXPECTED_ID 32'h44534D31
`endif

module x_check_bench;

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         spi_sck = 1'b0;
  reg         spi_cs_n = 1'b0;
  reg         spi_mosi = 1'b0;
  wire        spi_miso;
  wire        host_irq;
  wire [11:0] scan_out;
  wire [3:0]  tx_level;
  wire [3:0]  tx_enable;
  wire [3:0]  rx_enable;
  reg         rx_strobe = 1'b0;
  reg  [9:0]  bus0_sample = 10'd160;

  upa_core dut (
    .clk (clk), .rst_n (rst_n), .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi),
    .spi_miso (spi_miso), .host_irq (host_irq), .sync_start (1'b0), .sync_stop (1'b0),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (12'd0), .scan_out (scan_out),
    .dsi0_rx_sample (bus0_sample), .dsi0_rx_strobe (rx_strobe), .dsi0_tx_level (tx_level[0]),
    .dsi0_tx_enable (tx_enable[0]), .dsi0_rx_enable (rx_enable[0]),
    .dsi1_rx_sample (10'd160), .dsi1_rx_strobe (rx_strobe), .dsi1_tx_level (tx_level[1]),
    .dsi1_tx_enable (tx_enable[1]), .dsi1_rx_enable (rx_enable[1]),
    .dsi2_rx_sample (10'd160), .dsi2_rx_strobe (rx_strobe), .dsi2_tx_level (tx_level[2]),
    .dsi2_tx_enable (tx_enable[2]), .dsi2_rx_enable (rx_enable[2]),
    .dsi3_rx_sample (10'd160), .dsi3_rx_strobe (rx_strobe), .dsi3_tx_level (tx_level[3]),
    .dsi3_tx_enable (tx_enable[3]), .dsi3_rx_enable (rx_enable[3])
  );

  always #4.3475 clk = ~clk;

  // CONTROL OUTPUTS
  localparam SIGNALS = 22;
  wire [SIGNALS-1:0] watched = {
    spi_miso, host_irq, tx_level, tx_enable, rx_enable,
    dut.\u_bus0.up_valid , dut.\u_bus1.up_valid , dut.\u_bus2.up_valid , dut.\u_bus3.up_valid ,
    dut.\u_bus0.dn_ready , dut.\u_bus1.dn_ready , dut.\u_bus2.dn_ready , dut.\u_bus3.dn_ready };
  reg [8*16-1:0] names [0:SIGNALS-1];
  initial begin
    names[21] = "spi_miso";
    names[20] = "host_irq";
    names[19] = "dsi3_tx_level";
    names[18] = "dsi2_tx_level";
    names[17] = "dsi1_tx_level";
    names[16] = "dsi0_tx_level";
    names[15] = "dsi3_tx_enable";
    names[14] = "dsi2_tx_enable";
    names[13] = "dsi1_tx_enable";
    names[12] = "dsi0_tx_enable";
    names[11] = "dsi3_rx_enable";
    names[10] = "dsi2_rx_enable";
    names[9] = "dsi1_rx_enable";
    names[8] = "dsi0_rx_enable";
    names[7] = "u_bus0.up_valid";
    names[6] = "u_bus1.up_valid";
    names[5] = "u_bus2.up_valid";
    names[4] = "u_bus3.up_valid";
    names[3] = "u_bus0.dn_ready";
    names[2] = "u_bus1.dn_ready";
    names[1] = "u_bus2.dn_ready";
    names[0] = "u_bus3.dn_ready";
  end

  // Checked at every falling clock edge from the first rising edge after the reset.
  reg              checking = 1'b0;
  integer          cycle = 0;
  reg [SIGNALS-1:0] seen_x = 0;
  integer          i;

  always @(negedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      for (i = 0; i < SIGNALS; i = i + 1) begin
        if (watched[i] !== 1'b0 && watched[i] !== 1'b1 && !seen_x[i]) begin
          seen_x[i] = 1'b1;
          $display("X on %0s at cycle %0d", names[i], cycle);
        end
      end
    end
  end

  // TRANSCEIVER SAMPLES
  // Strobes run from the first cycle on every bus, so that each filter, slicer and decoder register that
  // has no reset starts unknown and is then reached by samples.
  localparam IDLE = 160;
  integer strobe_phase = 0;

  always @(posedge clk) begin
    strobe_phase <= (strobe_phase + 1) % 8;
    rx_strobe <= (strobe_phase == 7);
  end

  // RESPONSE ON BUS 0
  // Chips at the bench's three levels, 4 filter outputs of 32 cycles each, from 96 cycles after the
  // command's last bit.
  localparam [23:0] RESPONSE_CONTENT = 24'h105A3C;
  localparam        CHIP_CYCLES = 128;

  function [7:0] crc8(input [23:0] content);
    integer k;
    reg [7:0] crc;
    begin
      crc = 8'hFF;
      for (k = 23; k >= 0; k = k - 1)
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ content[k]) ? 8'h1D : 8'h00);
      crc8 = crc;
    end
  endfunction

  wire [31:0] response_frame = {RESPONSE_CONTENT, crc8(RESPONSE_CONTENT)};

  task send_chip(input [1:0] chip);
    begin
      bus0_sample <= (chip == 2'd2) ? 10'd1012 : ((chip == 2'd1) ? 10'd672 : IDLE);
      repeat (CHIP_CYCLES) @(posedge clk);
    end
  endtask

  // Waits are bounded, so that an unknown tx_enable ends the run rather than hanging it.
  task answer;
    integer k;
    integer value;
    integer limit;
    begin
      limit = 6000;
      while (tx_enable[0] !== 1'b1 && limit > 0) begin
        @(posedge clk);
        limit = limit - 1;
      end
      while (tx_enable[0] !== 1'b0 && limit > 0) begin
        @(posedge clk);
        limit = limit - 1;
      end
      repeat (96) @(posedge clk);
      send_chip(2'd2);
      send_chip(2'd0);
      for (k = 7; k >= 0; k = k - 1) begin
        value = response_frame[4*k +: 4] + 5;
        send_chip(value / 9);
        send_chip((value / 3) % 3);
        send_chip(value % 3);
      end
      bus0_sample <= IDLE;
    end
  endtask

  // SPI MODE 0
  // Every MISO word after a frame's status word is a FIFO word, in write frames too.
  reg [31:0] received;
  reg        status_next = 1'b0;
  reg        response_next = 1'b0;
  integer    id_seen = 0;
  integer    response_seen = 0;

  task spi_word(input [31:0] word);
    integer b;
    begin
      for (b = 31; b >= 0; b = b - 1) begin
        spi_mosi = word[b];
        #50 spi_sck = 1'b1;
        received = {received[30:0], spi_miso};
        #50 spi_sck = 1'b0;
      end
      $display("read %h", received);
      if (!status_next) begin
        if (received === `EXPECTED_ID)
          id_seen = 1;
        if (response_next && received === response_frame)
          response_seen = 1;
        response_next = (received === 32'h20100000);
      end
      status_next = 1'b0;
    end
  endtask

  // BUS_MESSAGE packet to bus 0
  task bus_message(input [31:0] upper, input [31:0] lower);
    begin
      spi_word(32'h30000000);
      spi_word(upper);
      spi_word(lower);
    end
  endtask

  task frame_start;
    begin
      spi_cs_n = 1'b0;
      status_next = 1'b1;
      #200;
    end
  endtask

  task frame_end;
    begin
      #100 spi_cs_n = 1'b1;
      #400;
    end
  endtask

  task idle(input integer count);
    repeat (count) @(posedge clk);
  endtask

  // STIMULUS
  integer words = 0;

  initial begin
    #1 rst_n = 1'b0;
    #20 spi_cs_n = 1'b1;
    idle(20);
    @(negedge clk) rst_n = 1'b1;
    @(posedge clk) checking = 1'b1;
    idle(300);

    // TOP_WRITE CTRL (interrupt enables), TOP_WRITE IRQ_LEVEL 1, TOP_READ ID, BUS_MESSAGE REG_READ ID to bus 0
    frame_start;
    spi_word(32'h10000001);
    spi_word(32'h00000300);
    spi_word(32'h10000002);
    spi_word(32'h00000001);
    spi_word(32'h20000000);
    spi_word(32'h30000000);
    spi_word(32'h20000000);
    spi_word(32'h00000000);
    frame_end;
    words = 8;
    idle(300);

    // Status word and the FIFO's records
    frame_start;
    repeat (6)
      spi_word(32'h00000000);
    frame_end;
    words = words + 6;
    idle(300);

    // Bus 0: CHIP_SAMPLES 4, BIT_CYCLES 32 and TX_CMD, answered by a response frame
    fork
      answer;
      begin
        frame_start;
        bus_message(32'h10000001, 32'd4);
        bus_message(32'h10000002, 32'd32);
        bus_message(32'h60000000, 32'h00121234);
        frame_end;
      end
    join
    words = words + 9;
    idle(600);

    // REG_READ of BASELINE, SAMPLE_COUNT and CRM_ERRORS, then the RESPONSE and BUS_REG records
    frame_start;
    bus_message(32'h20000087, 32'd0);
    bus_message(32'h20000080, 32'd0);
    bus_message(32'h20000083, 32'd0);
    frame_end;
    words = words + 9;
    idle(300);
    frame_start;
    repeat (9)
      spi_word(32'h00000000);
    frame_end;
    words = words + 9;
    idle(300);

    $display("checked %0d signals over %0d cycles after reset, %0d SPI words, ID read back %0d, response read back %0d, X on %0d",
             SIGNALS, cycle, words, id_seen, response_seen, $countones(seen_x));
    $finish;
  end

endmodule

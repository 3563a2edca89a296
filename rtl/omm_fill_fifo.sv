module omm_fill_fifo (
  input  logic         fill_clk,
  input  logic         fill_rst_n,
  input  logic         core_rst_n_fill,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_rst_n_core,
  input  logic         test_mode,
  input  logic         fill_data_valid,
  output logic         fill_data_ready,
  input  logic [7:0]   fill_data_tag,
  input  logic [1:0]   fill_data_beat,
  input  logic [127:0] fill_data_word,
  output logic         link_up,
  output logic [2:0]   epoch,
  output logic [7:0]   beat_valid,
  output logic [1:0]   beat_entry,
  output logic [1:0]   beat_number,
  output logic [127:0] beat_word
);

  // crossings between the two sides
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;
  logic [3:0] read_gray_fill;
  logic       write_cleared;
  logic       read_stopped;
  logic       write_cleared_core;
  logic       read_stopped_fill;
  logic       fill_up;
  logic       fill_up_core;

  omm_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(clk),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  omm_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(fill_clk),
    .d  (read_gray),
    .q  (read_gray_fill)
  );

  omm_sync u_write_cleared_sync (
    .clk(clk),
    .d  (write_cleared),
    .q  (write_cleared_core)
  );

  omm_sync u_read_stopped_sync (
    .clk(fill_clk),
    .d  (read_stopped),
    .q  (read_stopped_fill)
  );

  omm_sync u_fill_up_sync (
    .clk(clk),
    .d  (fill_up),
    .q  (fill_up_core)
  );

  // write side hold
  // either reset stops both sides; the write side clears once it sees the read side
  // stopped, and runs again only after the read side has seen it cleared, cleared
  // too and left its hold, so the handshake has gone round both synchronizers
  logic write_hold;
  logic write_stopped;
  logic write_run;
  logic write_clear;
  logic write_resume;

  assign write_hold   = ~fill_rst_n | ~core_rst_n_fill;
  assign write_run    = ~write_hold & ~write_stopped;
  assign write_clear  = (write_hold | write_stopped) & read_stopped_fill;
  assign write_resume = write_stopped & write_cleared & ~write_hold & ~read_stopped_fill & (read_gray_fill == 4'd0);

  always_ff @(posedge fill_clk) begin
    if (write_hold) begin
      write_stopped <= 1'b1;
    end
    else if (write_resume) begin
      write_stopped <= 1'b0;
    end
    if (write_resume) begin
      write_cleared <= 1'b0;
    end
    else if (write_clear) begin
      write_cleared <= 1'b1;
    end
  end

  // epoch: cleared by the fill reset, advanced as each core reset begins
  logic [2:0] epoch_fill;
  logic       core_reset_fill;
  logic core_reset_seen;

  assign core_reset_fill = ~core_rst_n_fill;

  always_ff @(posedge fill_clk) begin
    core_reset_seen <= core_reset_fill;
    if (!fill_rst_n) begin
      epoch_fill <= 3'd0;
    end
    else if (core_reset_fill && !core_reset_seen) begin
      epoch_fill <= epoch_fill + 3'd1;
    end
  end

  // the epoch stays static while fill_up is high, which is when the core loads it
  always_ff @(posedge fill_clk) begin
    fill_up <= write_run;
  end

  // write pointer and storage
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   read_pointer_fill;
  logic         push;
  logic         take;
  logic [7:0][134:0] store;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pointer_fill[i] = ^(read_gray_fill >> i);
    end
  end

  logic ready_q;

  // the port takes nothing from the first cycle of a hold
  assign fill_data_ready    = ready_q & write_run;
  assign take               = fill_data_valid & fill_data_ready;
  assign push               = take & (fill_data_tag[7:5] == epoch_fill);
  assign write_pointer_next = write_pointer + {3'd0, push};

  always_ff @(posedge fill_clk) begin
    if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end
    else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge fill_clk) begin
    ready_q <= write_run & ((write_pointer_next - read_pointer_fill) != 4'd8);
  end

  for (genvar i = 0; i < 8; i++) begin : g_store
    logic store_clk;

    omm_clock_gate u_gate (
      .clk        (fill_clk),
      .enable     (push & (write_pointer[2:0] == i)),
      .test_enable(test_mode),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store[i] <= {fill_data_tag[4:0], fill_data_beat, fill_data_word};
    end
  end

  // read side hold
  // the read side clears once the write side is seen cleared, and leaves its hold
  // when that is still seen and the write pointer's copy reads zero; the copy is
  // not used while stopped, since the jump to zero may cross several bits at once
  logic read_hold;
  logic read_cleared;
  logic read_run;
  logic read_clear;
  logic read_resume;

  assign read_hold   = ~rst_n | ~fill_rst_n_core;
  assign read_run    = ~read_hold & ~read_stopped;
  assign read_clear  = (read_hold | read_stopped) & write_cleared_core;
  assign read_resume = read_stopped & read_cleared & ~read_hold & write_cleared_core & (write_gray_core == 4'd0);

  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_stopped <= 1'b1;
    end
    else if (read_resume) begin
      read_stopped <= 1'b0;
    end
    if (read_resume) begin
      read_cleared <= 1'b0;
    end
    else if (read_clear) begin
      read_cleared <= 1'b1;
    end
  end

  // link up at the core: the epoch is loaded as the fill side is first seen up
  logic link_next;

  assign link_next = read_run & fill_up_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
      epoch   <= 3'd0;
    end
    else begin
      link_up <= link_next;
      if (link_next && !link_up) begin
        epoch <= epoch_fill;
      end
    end
  end

  // read pointer and fill bus register
  logic [3:0]   read_pointer;
  logic [3:0]   read_pointer_next;
  logic         pop;
  logic [134:0] head;

  assign pop               = read_run & link_up & (read_gray != write_gray_core);
  assign read_pointer_next = read_pointer + {3'd0, pop};
  assign head              = store[read_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end
    else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 8'd0;
    end
    else begin
      beat_valid <= pop ? (8'd1 << head[134:132]) : 8'd0;
    end
  end

  logic word_clk;

  omm_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(test_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    beat_entry  <= head[131:130];
    beat_number <= head[129:128];
    beat_word   <= head[127:0];
  end

endmodule

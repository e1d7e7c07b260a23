// Double-buffered chipx2 sample store with the pass read-out and broadcast launch.
module sample_buffer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          sample_valid,
  input  logic          sample_sync,
  input  logic [31:0]   sample_data,
  input  logic          write_stop,

  output logic [15:0]   wr_half,
  output logic [15:0]   rd_half,
  output logic          rd_half_valid,
  output logic          synced,
  output logic          slot_tick,

  input  logic          pass_req,
  input  logic [15:0]   pass_half,
  output logic          pass_started,
  output logic          pass_stale,
  output logic          pass_busy,
  output logic [7:0]    pass_left,
  output logic          stream_full,

  output logic          bcast_valid,
  output logic          bcast_first,
  output logic          bcast_last,
  output logic [127:0]  bcast_data,

  input  logic [1:0]    bist_mode,
  input  logic [1:0]    bist_req,
  input  logic [1:0]    bist_we,
  input  logic [17:0]   bist_addr,
  input  logic [127:0]  bist_wdata,
  output logic [127:0]  bist_rdata
);

  // INPUT REGISTER
  logic        in_valid;
  logic        in_sync;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sync <= 1'b0;
    end else begin
      in_valid <= sample_valid;
      in_sync <= sample_valid & sample_sync;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= sample_data;
  end

  // SLOT POSITION
  // A half starts at slot beats 512, 1536, 2560 and 3584. The half-local beat is the slot beat
  // plus 512 modulo 1024, and the half starting at beat p is even when p[10] is 0.
  logic        beat;
  logic        sync_beat;
  logic        resync;
  logic [11:0] slot_beat;
  logic [11:0] position;
  logic [9:0]  local_beat;
  logic        writing;
  logic        half_start;
  logic        word_end;
  logic        half_end;
  logic        wr_phys;
  logic        rd_phys;

  assign beat = in_valid & ~write_stop;
  assign sync_beat = beat & in_sync;
  assign resync = sync_beat & (~synced | slot_beat != 12'd4095);
  assign position = sync_beat ? 12'd0 : slot_beat + 12'd1;
  assign local_beat = {~position[9], position[8:0]};
  assign half_start = position[9:0] == 10'd512;
  assign word_end = beat & (synced | sync_beat) & (writing | half_start) & ~resync
                    & local_beat[1:0] == 2'd3;
  assign half_end = word_end & local_beat[9:2] == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      slot_beat <= 12'd0;
      writing <= 1'b0;
      wr_half <= 16'd0;
      wr_phys <= 1'b0;
      rd_half <= 16'd0;
      rd_phys <= 1'b0;
      rd_half_valid <= 1'b0;
      slot_tick <= 1'b0;
    end else begin
      slot_tick <= sync_beat;
      if (beat && (synced || sync_beat)) begin
        slot_beat <= position;
        synced <= 1'b1;
        if (resync) begin
          // A sync out of place abandons the partial half. The next half starts at beat 512
          // and takes a fresh even number so that parity still marks the burst halves.
          writing <= 1'b0;
          if (synced) begin
            wr_half <= wr_half + (wr_half[0] ? 16'd1 : 16'd2);
          end
        end else if (half_start && !writing) begin
          writing <= 1'b1;
        end
        if (half_end) begin
          rd_half <= wr_half;
          rd_phys <= wr_phys;
          rd_half_valid <= 1'b1;
          wr_half <= wr_half + 16'd1;
          wr_phys <= ~wr_phys;
        end
      end
    end
  end

  // BEAT PACKING
  // Three beats wait in the pack register, the fourth joins them on the way to the SRAM.
  logic [2:0][31:0] pack;
  logic [127:0]     write_data;
  logic [7:0]       write_word;
  logic             write_phys;

  always_ff @(posedge clk) begin
    if (beat && local_beat[1:0] != 2'd3) begin
      pack[local_beat[1:0]] <= in_data;
    end
    if (word_end) begin
      write_data <= {in_data[31:16], pack[2][31:16], pack[1][31:16], pack[0][31:16],
                     in_data[15:0], pack[2][15:0], pack[1][15:0], pack[0][15:0]};
      write_word <= local_beat[9:2];
      write_phys <= wr_phys;
    end
  end

  // PASS CONTROL
  // A write always wins the SRAM cycle, so a read waits one cycle behind it.
  logic        req_pending;
  logic [15:0] req_half;
  logic        reading;
  logic [7:0]  read_word;
  logic        read_phys;
  logic [1:0]  gap;
  logic        read_slot;
  logic        first_read;
  logic        start_ok;
  logic        next_read;
  logic        write_now;
  logic        read_now;
  logic        read_first;
  logic        read_last;

  assign read_slot = ~word_end & gap == 2'd0;
  assign first_read = req_pending & ~reading & read_slot;
  assign start_ok = first_read & rd_half_valid & req_half == rd_half;
  assign next_read = reading & ~word_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pending <= 1'b0;
      reading <= 1'b0;
      read_word <= 8'd0;
      gap <= 2'd0;
      write_now <= 1'b0;
      read_now <= 1'b0;
      pass_started <= 1'b0;
      pass_stale <= 1'b0;
    end else begin
      write_now <= word_end;
      read_now <= 1'b0;
      pass_started <= 1'b0;
      pass_stale <= 1'b0;
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (pass_req) begin
        req_pending <= 1'b1;
      end
      if (first_read) begin
        if (start_ok) begin
          reading <= 1'b1;
          read_now <= 1'b1;
          read_word <= 8'd0;
          pass_started <= 1'b1;
          req_pending <= 1'b0;
        end else begin
          pass_stale <= 1'b1;
          req_pending <= 1'b0;
        end
      end
      if (next_read) begin
        read_now <= 1'b1;
        read_word <= read_word + 8'd1;
        if (read_word == 8'd254) begin
          reading <= 1'b0;
          gap <= 2'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_req) begin
      req_half <= pass_half;
    end
    if (first_read) begin
      read_phys <= rd_phys;
    end
    read_first <= start_ok;
    read_last <= next_read & read_word == 8'd254;
  end

  assign pass_busy = reading | read_now;
  assign pass_left = reading ? 8'd255 - read_word : 8'd0;

  // STREAM RATE
  // Words four cycles apart mean a beat in every cycle, so a write takes every fourth read slot.
  logic [2:0] word_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_age <= 3'd7;
      stream_full <= 1'b0;
    end else if (word_end) begin
      word_age <= 3'd0;
      stream_full <= word_age == 3'd3;
    end else if (word_age != 3'd7) begin
      word_age <= word_age + 3'd1;
    end else begin
      stream_full <= 1'b0;
    end
  end

  // SRAMS
  logic       mem_req;
  logic [8:0] mem_addr;
  logic [8:0] read_addr;

  assign read_addr = {first_read ? rd_phys : read_phys, first_read ? 8'd0 : read_word + 8'd1};

  always_ff @(posedge clk) begin
    mem_addr <= word_end ? {wr_phys, local_beat[9:2]} : read_addr;
  end

  assign mem_req = write_now | read_now;

  logic [127:0] mem_rdata;
  logic [1:0]   busy;

  for (genvar a = 0; a < 2; a++) begin : g_ant
    sram_wrap_512x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .req        (mem_req),
      .we         (write_now),
      .addr       (mem_addr),
      .wdata      (write_data[64*a +: 64]),
      .rdata      (mem_rdata[64*a +: 64]),
      .bist_mode  (bist_mode[a]),
      .bist_req   (bist_req[a]),
      .bist_we    (bist_we[a]),
      .bist_addr  (bist_addr[9*a +: 9]),
      .bist_wdata (bist_wdata[64*a +: 64]),
      .busy       (busy[a])
    );
  end

  assign bist_rdata = mem_rdata;

  // BROADCAST LAUNCH
  // The SRAM read register holds the word in the second cycle after the read, and the launch
  // register takes it straight across the channel.
  logic [1:0] launch_valid;
  logic [1:0] launch_first;
  logic [1:0] launch_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid <= 2'b00;
      bcast_valid <= 1'b0;
    end else begin
      launch_valid <= {launch_valid[0], read_now};
      bcast_valid <= launch_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    launch_first <= {launch_first[0], read_now & read_first};
    launch_last <= {launch_last[0], read_now & read_last};
    bcast_first <= launch_first[1];
    bcast_last <= launch_last[1];
    bcast_data <= mem_rdata;
  end

  // WRITER CHECKS
  // The writer never reaches a word of the running pass that is not yet read, and no write
  // meets the guard of a BIST switch, since MBIST stops the beats first.
  always_ff @(posedge clk) begin
    if (rst_n && write_now) begin
      assert (!pass_busy || write_phys != read_phys || write_word < read_word)
        else $error("sample_buffer: write overtakes the pass at word %0d", write_word);
      assert (busy == 2'b00)
        else $error("sample_buffer: write dropped by the BIST switch guard");
    end
  end

endmodule

// Register ring node: answers accesses to node 5 and passes them to the core by handshake.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,     // clk domain, asserted asynchronously
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        cfg_req,        // to config_regs, synchronized there
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_ack,        // clk domain
  input  logic        cfg_ready,      // clk domain
  input  logic [15:0] cfg_rdata       // clk domain, held from ack to the next request
);

  localparam logic [3:0] NODE_ID = 4'h5;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    REQUEST,
    PAUSE,
    RELEASE
  } state_t;

  // SYNCHRONIZERS
  // The ring reset clears neither, because they carry the core's state. They follow the core
  // while the node is held, so the first cycle after the release sees a ready core and any
  // acknowledge still standing. The core reset clears the ready synchronizer at once, so that no
  // access is taken while the core is in reset. Its release needs no synchronizer of its own,
  // because cfg_ready stays low for 32 core cycles after it.
  logic ack;
  logic ready;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (ack)
  );

  sync_2ff u_ready_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (cfg_ready),
    .q     (ready)
  );

  // HEADER DECODE
  state_t state;
  logic   data_next;                    // the word in this cycle is a data word
  logic   answer_data;                  // the data word in this cycle carries the read data
  logic   read_ready;                   // cfg_rdata holds the read of cfg_addr
  logic   header;
  logic   ours;
  logic   is_write;
  logic   is_read;
  logic   free;
  logic   hit;
  logic   accept;
  logic   [1:0] status;

  assign header = ring_in_valid & ~data_next;
  assign is_write = ring_in_data[13:12] == OP_WRITE;
  assign is_read = ring_in_data[13:12] == OP_READ;
  assign ours = header & (ring_in_data[11:8] == NODE_ID) & (is_write | is_read);

  // A stale acknowledge after a ring reset keeps the node from starting.
  assign free = (state == IDLE) & ready & ~ack;
  assign hit = read_ready & ready & ~cfg_we & (cfg_addr == ring_in_data[7:0]);
  assign accept = ours & free & (is_write | ~hit);
  assign status = (is_write & free) | (is_read & hit) ? STATUS_DONE : STATUS_RETRY;

  // WORD FORWARDING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      data_next <= 1'b0;
      answer_data <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ours) begin
        ring_out_data <= {status, ring_in_data[13:0]};
      end else if (ring_in_valid & data_next & answer_data) begin
        ring_out_data <= cfg_rdata;
      end else begin
        ring_out_data <= ring_in_data;
      end
      data_next <= ring_in_valid & ~data_next;
      answer_data <= ours & is_read & hit;
    end
  end

  // HANDSHAKE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      cfg_req <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      if (ours & is_read & hit) begin
        read_ready <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (accept) begin
            read_ready <= 1'b0;
            state <= LOAD;
          end
        end
        LOAD: begin
          // The data word follows the header in the next cycle, or the access is dropped.
          if (ring_in_valid) begin
            cfg_req <= 1'b1;
            state <= REQUEST;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          // An acknowledge seen with the core going into reset still means a whole access.
          if (ack) begin
            cfg_req <= 1'b0;
            read_ready <= ~cfg_we;
            state <= RELEASE;
          end else if (!ready) begin
            cfg_req <= 1'b0;
            state <= PAUSE;
          end
        end
        PAUSE: begin
          // The core was reset before it answered, so the access is dropped and not asked
          // again. A write that the core performed just before the reset is not repeated.
          if (ready & ~ack) begin
            state <= IDLE;
          end
        end
        RELEASE: begin
          if (!ack) begin
            state <= IDLE;
          end
        end
        default: begin
          cfg_req <= 1'b0;
          state <= IDLE;
        end
      endcase
      // Read data from before a core reset is not returned after it.
      if (!ready) begin
        read_ready <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  // Not reset, and loaded only before the request rises, so neither reset can tear an access.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      cfg_addr <= ring_in_data[7:0];
      cfg_we <= is_write;
    end
    if (state == LOAD && ring_in_valid) begin
      cfg_wdata <= ring_in_data;
    end
  end

  // CHECKS
  logic in_handshake;

  assign in_handshake = (state == REQUEST) | (state == PAUSE) | (state == RELEASE);

  hold_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    in_handshake && $past(in_handshake) |-> $stable({cfg_addr, cfg_we, cfg_wdata}))
    else $error("ring_node: holding register changed during a handshake");

  request_only_when_held: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    cfg_req |-> state == REQUEST)
    else $error("ring_node: request outside the REQUEST state");

endmodule

// Executes the host's register and memory requests on clk_core, one at a time and in order. A request is
// taken only when the reply FIFO has room, decoded, and sent to the global registers, to a pair's register bus
// or to a pair's memory port. Its reply (data and status) is written when it completes, at once for a bad
// address or a pair in reset.
module host_config (
  input  logic             clk,
  input  logic             rst_n,

  // request: [44] memory, [43] read, [42] pair, [41:40] RAM, [39:32] address, [31:0] data
  input  logic             request_valid,
  input  logic [44:0]      request_data,
  output logic             request_take,

  // reply: [35:34] kind (0 register read, 1 memory read, 2 write acknowledge), [33:32] status, [31:0] data
  input  logic             reply_full,
  output logic             reply_write,
  output logic [35:0]      reply_data,

  output logic             global_wr,
  output logic             global_rd,
  output logic [3:0]       global_addr,
  output logic [15:0]      global_wdata,
  input  logic [15:0]      global_rdata,

  input  logic [1:0]       pair_rst_n,

  output logic [1:0]       reg_wr,
  output logic [1:0]       reg_rd,
  output logic [5:0]       reg_addr,
  output logic [15:0]      reg_wdata,
  input  logic [1:0][15:0] reg_rdata,

  output logic [1:0]       mem_req,
  output logic             mem_we,
  output logic [1:0]       mem_ram,
  output logic [7:0]       mem_addr,
  output logic [31:0]      mem_wdata,
  input  logic [1:0]       mem_ack,
  input  logic [1:0][31:0] mem_rdata
);

  localparam logic [7:0] GLOBAL_LAST = 8'h09;
  localparam logic [5:0] PAIR_OFFSET_LAST = 6'h15;

  localparam logic [1:0] KIND_REG_READ = 2'd0;
  localparam logic [1:0] KIND_MEM_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd2;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    READ_STROBE,
    READ_CAPTURE,
    MEM_WAIT,
    REPLY
  } state_t;

  state_t      state;
  logic        memory;
  logic        read;
  logic        memory_pair;
  logic [1:0]  ram;
  logic [7:0]  address;
  logic [31:0] data;
  logic [1:0]  reply_kind;
  logic [1:0]  reply_status;
  logic [31:0] reply_word;

  logic        target_global;
  logic        target_pair;
  logic        target_bad;
  logic        pair_in_reset;

  // decode of the held request
  assign target_global = !memory && address[7:6] == 2'd0;
  assign target_pair = memory ? memory_pair : address[7];

  always_comb begin
    if (memory) begin
      target_bad = ram == 2'd3;
    end else if (target_global) begin
      target_bad = address > GLOBAL_LAST;
    end else begin
      target_bad = address[7:6] == 2'd3 || address[5:0] > PAIR_OFFSET_LAST;
    end
  end

  assign pair_in_reset = !pair_rst_n[target_pair];

  // access fields stay on the held request
  assign global_addr = address[3:0];
  assign global_wdata = data[15:0];
  assign reg_addr = address[5:0];
  assign reg_wdata = data[15:0];
  assign mem_we = !read;
  assign mem_ram = ram;
  assign mem_addr = address;
  assign mem_wdata = data;

  assign request_take = state == IDLE && request_valid && !reply_full;
  assign reply_write = state == REPLY;
  assign reply_data = {reply_kind, reply_status, reply_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      memory <= 1'b0;
      read <= 1'b0;
      memory_pair <= 1'b0;
      ram <= '0;
      address <= '0;
      data <= '0;
      reply_kind <= KIND_WRITE_ACK;
      reply_status <= STATUS_DONE;
      reply_word <= '0;
      global_wr <= 1'b0;
      global_rd <= 1'b0;
      reg_wr <= 2'b00;
      reg_rd <= 2'b00;
      mem_req <= 2'b00;
    end else begin
      global_wr <= 1'b0;
      global_rd <= 1'b0;
      reg_wr <= 2'b00;
      reg_rd <= 2'b00;

      case (state)
        IDLE: begin
          if (request_take) begin
            memory <= request_data[44];
            read <= request_data[43];
            memory_pair <= request_data[42];
            ram <= request_data[41:40];
            address <= request_data[39:32];
            data <= request_data[31:0];
            state <= DISPATCH;
          end
        end

        DISPATCH: begin
          reply_word <= '0;
          reply_status <= STATUS_DONE;
          if (!read) begin
            reply_kind <= KIND_WRITE_ACK;
          end else if (memory) begin
            reply_kind <= KIND_MEM_READ;
          end else begin
            reply_kind <= KIND_REG_READ;
          end

          if (target_bad) begin
            reply_status <= STATUS_BAD_ADDRESS;
            state <= REPLY;
          end else if (target_global) begin
            global_wr <= !read;
            global_rd <= read;
            state <= read ? READ_STROBE : REPLY;
          end else if (pair_in_reset) begin
            reply_status <= STATUS_IN_RESET;
            state <= REPLY;
          end else if (memory) begin
            mem_req[target_pair] <= 1'b1;
            state <= MEM_WAIT;
          end else begin
            reg_wr[target_pair] <= !read;
            reg_rd[target_pair] <= read;
            state <= read ? READ_STROBE : REPLY;
          end
        end

        READ_STROBE: begin
          state <= READ_CAPTURE;
        end

        READ_CAPTURE: begin
          if (target_global) begin
            reply_word <= {16'h0000, global_rdata};
          end else begin
            reply_word <= {16'h0000, reg_rdata[target_pair]};
          end
          state <= REPLY;
        end

        // A pair that enters reset never acknowledges, so the wait ends there with status 1.
        MEM_WAIT: begin
          if (mem_ack[target_pair]) begin
            mem_req <= 2'b00;
            reply_word <= read ? mem_rdata[target_pair] : 32'h0000_0000;
            state <= REPLY;
          end else if (pair_in_reset) begin
            mem_req <= 2'b00;
            reply_status <= STATUS_IN_RESET;
            state <= REPLY;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

// Unit testbench of the memory arbiter: random sequencer and host traffic against model RAMs behind slow targets.

module mem_arbiter_tb;
  import cierzo_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        seq_req;
  logic        seq_we;
  logic [7:0]  seq_addr;
  logic [31:0] seq_wdata;
  logic        seq_ack;
  logic [31:0] seq_rdata;
  logic        host_req;
  logic        host_we;
  logic [1:0]  host_ram;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        ec_req;
  logic        ec_we;
  logic [1:0]  ec_ram;
  logic [7:0]  ec_addr;
  logic [31:0] ec_wdata;
  logic        ec_ack;
  logic [31:0] ec_rdata;
  logic        dfe_req;
  logic        dfe_we;
  logic [7:0]  dfe_addr;
  logic [31:0] dfe_wdata;
  logic        dfe_ack;
  logic [31:0] dfe_rdata;

  mem_arbiter dut (.*);

  initial begin
    clk = 1'b0;
    forever #3.571 clk = !clk;
  end

  logic [31:0] memory [3][256];
  int          errors;
  int          done [2];
  int          ec_wait;
  int          dfe_wait;
  int          same_target_ties;
  int          parallel_cycles;

  // targets: ack after a random wait, one access at a time, outputs as from registers
  always @(posedge clk) begin
    #1;
    ec_ack = 1'b0;
    dfe_ack = 1'b0;
    if (ec_req) begin
      if (ec_wait == 0) begin
        ec_wait = 1 + $urandom % 4;
      end else if (--ec_wait == 0) begin
        ec_ack = 1'b1;
        ec_rdata = ec_we ? 32'hdead_beef : memory[{1'b0, ec_ram[0]}][ec_addr];
        if (ec_we) begin
          memory[{1'b0, ec_ram[0]}][ec_addr] = ec_wdata;
        end
      end
    end
    if (dfe_req) begin
      if (dfe_wait == 0) begin
        dfe_wait = 1 + $urandom % 4;
      end else if (--dfe_wait == 0) begin
        dfe_ack = 1'b1;
        dfe_rdata = dfe_we ? 32'hdead_beef : memory[2][dfe_addr];
        if (dfe_we) begin
          memory[2][dfe_addr] = dfe_wdata;
        end
      end
    end
  end

  // one requester: random accesses, each checked against the model at its ack
  task automatic requester(int who, int count);
    for (int n = 0; n < count; n++) begin
      bit          we;
      int          ram;
      int          addr;
      logic [31:0] data;
      logic [31:0] want;
      int          waited;
      we = 1'($urandom % 2);
      ram = who == 0 ? RAM_DFE : $urandom % 4;
      addr = $urandom % 8;
      data = $urandom;
      @(negedge clk);
      if (who == 0) begin
        {seq_req, seq_we, seq_addr, seq_wdata} = {1'b1, we, 8'(addr), data};
      end else begin
        {host_req, host_we, host_ram, host_addr, host_wdata} = {1'b1, we, 2'(ram), 8'(addr), data};
      end
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(who == 0 ? seq_ack : host_ack) && waited < 100);
      // the target updates the model in the ack cycle, so a read is checked against it now
      want = (ram == 3 || we) ? 32'b0 : memory[ram][addr];
      if (waited >= 100) begin
        errors++;
        $display("requester %0d: no ack", who);
      end else if (!we && (who == 0 ? seq_rdata : host_rdata) !== want) begin
        errors++;
        $display("requester %0d: read ram %0d word %0d %h, expected %h", who, ram, addr,
                 who == 0 ? seq_rdata : host_rdata, want);
      end
      if (ram == 3 && waited != 1) begin
        errors++;
        $display("requester %0d: RAM 3 acked after %0d cycles", who, waited);
      end
      if (who == 0) begin
        seq_req = 1'b0;
      end else begin
        host_req = 1'b0;
      end
      repeat ($urandom % 3) @(negedge clk);
      done[who]++;
    end
  endtask

  // the sequencer wins a tie for the DFE SRAM, and the host meanwhile reaches the echo SRAMs
  always @(posedge clk) begin
    if (rst_n && seq_req && host_req && !dut.seq_waiting && !dut.host_waiting && host_ram == RAM_DFE) begin
      if (dut.grant_dfe_host) begin
        errors++;
        $display("host granted over the sequencer");
      end
      same_target_ties++;
    end
    if (rst_n && ec_req && dfe_req && !dut.dfe_host) begin
      parallel_cycles++;
    end
  end

  initial begin
    errors = 0;
    done[0] = 0;
    done[1] = 0;
    ec_wait = 0;
    dfe_wait = 0;
    same_target_ties = 0;
    parallel_cycles = 0;
    for (int r = 0; r < 3; r++) begin
      for (int a = 0; a < 256; a++) begin
        memory[r][a] = $urandom;
      end
    end
    rst_n = 1'b0;
    {seq_req, seq_we, seq_addr, seq_wdata} = '0;
    {host_req, host_we, host_ram, host_addr, host_wdata} = '0;
    ec_ack = 1'b0;
    ec_rdata = '0;
    dfe_ack = 1'b0;
    dfe_rdata = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fork
      requester(0, 400);
      requester(1, 400);
    join
    $display("accesses %0d + %0d, ties %0d, host on the echo SRAMs beside the sequencer %0d cycles", done[0], done[1],
             same_target_ties, parallel_cycles);
    if (errors == 0 && same_target_ties > 0 && parallel_cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

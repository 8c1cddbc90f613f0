// ============================================================================
// sbl_lrn_queue.sv : learn command queue, 128 commands in two register files
// ============================================================================
module sbl_lrn_queue
  import sbl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  // learn port
  input  logic         lrn_valid,
  input  logic [127:0] lrn_data,
  output logic         lrn_ready,

  // engine side
  output logic         q_valid,
  output logic [127:0] q_data,
  input  logic         q_pop,

  output logic [7:0]   level
);

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);

  logic                ready_q;
  logic                in_valid;
  logic [127:0]        in_data;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   stored;
  logic                head_valid;
  logic [7:0]          level_q;

  logic                accept;
  logic                pop;
  logic                read;
  logic [7:0]          level_next;

  assign accept = lrn_valid & ready_q;
  assign pop    = q_pop & head_valid;

  // The head word stays in the register file's output register, so a word is
  // read only after the edge that wrote it and the read never meets its write.
  assign read = (stored != '0) & (!head_valid | pop);

  assign level_next = level_q + 8'(accept) - 8'(pop);

  // input register
  always_ff @(posedge clk) begin
    in_data <= lrn_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      in_valid   <= 1'b0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      stored     <= '0;
      head_valid <= 1'b0;
      level_q    <= '0;
    end else begin
      ready_q    <= init_done & (level_next < 8'(QUEUE_DEPTH));
      in_valid   <= accept;
      level_q    <= level_next;
      head_valid <= read | (head_valid & !pop);
      stored     <= stored + (PTR_BITS+1)'(in_valid) - (PTR_BITS+1)'(read);
      if (in_valid)
        write_ptr <= write_ptr + 1'b1;
      if (read)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  // storage, low and high halves
  sbl_sram_2p #(.WORDS(QUEUE_DEPTH), .BITS(64)) u_ram_lo (
    .clk   (clk),
    .wen   (in_valid),
    .waddr (write_ptr),
    .wdata (in_data[63:0]),
    .ren   (read),
    .raddr (read_ptr),
    .rdata (q_data[63:0])
  );

  sbl_sram_2p #(.WORDS(QUEUE_DEPTH), .BITS(64)) u_ram_hi (
    .clk   (clk),
    .wen   (in_valid),
    .waddr (write_ptr),
    .wdata (in_data[127:64]),
    .ren   (read),
    .raddr (read_ptr),
    .rdata (q_data[127:64])
  );

  assign lrn_ready = ready_q;
  assign q_valid   = head_valid;
  assign level     = level_q;

  // write and read never share an address
  assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && read && write_ptr == read_ptr));

endmodule

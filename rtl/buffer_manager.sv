// Eight buffer banks, their conflict arbiters, the free list and the read data return.
module buffer_manager
  import lb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // PAGE ALLOCATION, INGRESS STREAMS
  input  logic [NUM_STREAMS-1:0] alloc_req,
  output logic [NUM_STREAMS-1:0] alloc_grant,
  output logic [PAGE_W-1:0] alloc_page,       // one bus for all streams, qualified by alloc_grant
  input  logic [NUM_STREAMS-1:0] writing_valid,
  input  logic [NUM_STREAMS-1:0][BANK_W-1:0] writing_bank,

  // PAGE FREE, INGRESS STREAMS
  input  logic [NUM_STREAMS-1:0] free_req,
  input  logic [NUM_STREAMS-1:0][PAGE_W-1:0] free_page,
  output logic [NUM_STREAMS-1:0] free_grant,

  // PAGE FREE, QUEUE MANAGER FREE WALK
  input  logic walk_free_req,
  input  logic [PAGE_W-1:0] walk_free_page,
  output logic walk_free_grant,

  output logic [8:0] free_pages,
  input  logic [8:0] host_reserve,            // host stream allocates only above this
  output logic host_room,                     // free_pages > host_reserve in this cycle

  // BANK WRITE, INGRESS STREAMS
  input  logic [NUM_STREAMS-1:0] wr_req,
  input  logic [NUM_STREAMS-1:0][BANK_W-1:0] wr_bank,
  input  logic [NUM_STREAMS-1:0][BANK_ADDR_W-1:0] wr_addr,
  input  logic [NUM_STREAMS-1:0][31:0] wr_data,
  output logic [NUM_STREAMS-1:0] wr_grant,    // registered, a cycle after the arbiter's decision

  // BANK READ, EGRESS STREAMS
  input  logic [NUM_STREAMS-1:0] rd_req,
  input  logic [NUM_STREAMS-1:0][BANK_W-1:0] rd_bank,
  input  logic [NUM_STREAMS-1:0][BANK_ADDR_W-1:0] rd_addr,
  output logic [NUM_STREAMS-1:0] rd_grant,    // registered, a cycle after the arbiter's decision
  output logic [NUM_STREAMS-1:0] rd_valid,    // three cycles after rd_grant
  output logic [NUM_STREAMS-1:0][31:0] rd_data
);

  logic [NUM_BANKS-1:0][NUM_STREAMS-1:0] bank_wr_request;
  logic [NUM_BANKS-1:0][NUM_STREAMS-1:0] bank_wr_grant;
  logic [NUM_BANKS-1:0][NUM_STREAMS-1:0] bank_rd_request;
  logic [NUM_BANKS-1:0][NUM_STREAMS-1:0] bank_rd_grant;
  logic [NUM_STREAMS-1:0] wr_grant_now;
  logic [NUM_STREAMS-1:0] rd_grant_now;
  logic [NUM_BANKS-1:0][NUM_STREAMS-1:0] bank_owner;
  logic [NUM_STREAMS-1:0][NUM_BANKS-1:0] stream_owner;
  logic [NUM_BANKS-1:0][31:0] bank_data;
  logic [NUM_STREAMS-1:0] return_valid;
  logic [NUM_STREAMS-1:0][31:0] return_data;

  // FREE LIST
  buffer_free_list u_free_list (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_req(alloc_req),
    .alloc_grant(alloc_grant),
    .alloc_page(alloc_page),
    .writing_valid(writing_valid),
    .writing_bank(writing_bank),
    .free_req({walk_free_req, free_req}),
    .free_page({walk_free_page, free_page}),
    .free_grant({walk_free_grant, free_grant}),
    .free_pages(free_pages),
    .host_reserve(host_reserve),
    .host_room(host_room)
  );

  // REQUEST DECODE
  // A stream sees its grant a cycle after the decision, with the granted
  // request still up. The request is masked in that cycle to avoid a second grant.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_decode
    for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
      assign bank_wr_request[b][s] = wr_req[s] && !wr_grant[s] && (wr_bank[s] == BANK_W'(b));
      assign bank_rd_request[b][s] = rd_req[s] && !rd_grant[s] && (rd_bank[s] == BANK_W'(b));
      assign stream_owner[s][b] = bank_owner[b][s];
    end
  end

  always_comb begin
    wr_grant_now = '0;
    rd_grant_now = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      wr_grant_now = wr_grant_now | bank_wr_grant[b];
      rd_grant_now = rd_grant_now | bank_rd_grant[b];
    end
  end

  // GRANT REGISTERS
  // The grants are registered beside the arbiters. The streams sit at the die's
  // edges and the arbiters in its middle, and an unregistered grant would make
  // the request-to-grant loop cross the die twice in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_grant <= '0;
      rd_grant <= '0;
    end else begin
      wr_grant <= wr_grant_now;
      rd_grant <= rd_grant_now;
    end
  end

  // BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    buffer_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .wr_request(bank_wr_request[b]),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .wr_grant(bank_wr_grant[b]),
      .rd_request(bank_rd_request[b]),
      .rd_addr(rd_addr),
      .rd_grant(bank_rd_grant[b]),
      .out_owner(bank_owner[b]),
      .out_data(bank_data[b])
    );
  end

  // READ DATA RETURN
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_return
    always_comb begin
      return_data[s] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        return_data[s] = return_data[s] | (stream_owner[s][b] ? bank_data[b] : '0);
      end
    end

    assign return_valid[s] = |stream_owner[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (return_valid[s]) begin
        rd_data[s] <= return_data[s];
      end
    end
  end

endmodule

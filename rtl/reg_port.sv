// Register port on the register clock
//
// A request seen on the pins is held in address and data registers and
// passed to the core as a request level through a synchronizer. When the
// core's acknowledge level comes back, the core's answer is copied into the
// read-data register, reg_ack is raised and the request level falls at the
// same edge. reg_ack falls with reg_req, and a new request is only taken once
// reg_ack is low and the core has dropped its acknowledge. A request level
// that the core sees is therefore always one it has not answered, also after
// a core reset, which clears the acknowledge level: a request still waiting
// is served once the core leaves reset, and an answered one is never served
// again.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        held_wr,
  output logic [13:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] answer
);

  logic req_q;
  logic ack_sync;
  logic accept;
  logic answered;

  // pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // acknowledge from the core
  sync_2ff u_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // handshake
  // The request level is high only from the acceptance to the answer, and
  // reg_ack only from the answer until reg_req is seen low.
  assign accept = req_q & ~req_level & ~reg_ack & ~ack_sync;
  assign answered = req_level & ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else if (accept) begin
      req_level <= 1'b1;
    end else if (answered) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b1;
    end else if (reg_ack && !req_q) begin
      reg_ack <= 1'b0;
    end
  end

  // The held request and the read data have no reset, so a reset of either
  // domain can never change them while the other side is reading them.
  always_ff @(posedge clk) begin
    if (accept) begin
      held_wr    <= reg_wr;
      held_addr  <= reg_addr[15:2];
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (answered) begin
      reg_rdata <= answer;
    end
  end

endmodule

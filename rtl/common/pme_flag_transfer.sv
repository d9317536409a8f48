module pme_flag_transfer #(
  parameter int WIDTH = 1
) (
  input  logic source_clk,
  input  logic source_reset,
  input  logic [WIDTH-1:0] source_flags,
  output logic [WIDTH-1:0] source_outstanding,

  input  logic target_clk,
  input  logic target_reset,
  output logic [WIDTH-1:0] target_flags
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] collected;
  logic request;
  logic acknowledge;
  logic busy;
  logic request_seen;
  logic seen;

  // source end
  assign busy = request != acknowledge;
  assign collected = pending | source_flags;
  assign source_outstanding = busy ? (pending | held) : pending;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      pending <= '0;
      held <= '0;
      request <= 1'b0;
    end else if (!busy && collected != '0) begin
      pending <= '0;
      held <= collected;
      request <= !request;
    end else begin
      pending <= collected;
    end
  end

  pme_sync u_acknowledge_sync (
    .clk(source_clk),
    .reset(source_reset),
    .d(seen),
    .q(acknowledge)
  );

  // target end, held data is stable for two target edges before the toggle is seen
  pme_sync u_request_sync (
    .clk(target_clk),
    .reset(target_reset),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge target_clk) begin
    if (target_reset) begin
      seen <= 1'b0;
      target_flags <= '0;
    end else begin
      seen <= request_seen;
      target_flags <= (request_seen != seen) ? held : '0;
    end
  end

endmodule

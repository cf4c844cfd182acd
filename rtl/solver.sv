module solver #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [22:0] lambda,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic        acc_en,
  output logic [7:0]  acc_addr,
  input  logic [47:0] acc_d_rdata,
  input  logic [47:0] acc_o_rdata,
  input  logic [47:0] acc_p0_rdata,
  input  logic [47:0] acc_p1_rdata,
  input  logic [47:0] acc_p2_rdata,
  input  logic [47:0] acc_p3_rdata,
  output logic        wt_en,
  output logic        wt_we,
  output logic [7:0]  wt_addr,
  output logic [63:0] wt0_wdata,
  output logic [63:0] wt1_wdata
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // lane l reads in slot 16 * l / LANES of every 16-cycle frame
  function automatic logic [3:0] lane_slot(input logic [LANE_BITS-1:0] lane);
    return 4'((16 * int'(lane)) / LANES);
  endfunction

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (busy | start),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // read schedule
  logic                 issuing;
  logic [3:0]           slot;
  logic [LANE_BITS-1:0] lane;
  logic [7:0]           bin;
  logic                 issue;

  assign issue = issuing & (slot == lane_slot(lane));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start | abort) begin
      issuing <= start & !abort;
    end else if (issue & (bin == 8'hff)) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      slot <= '0;
      lane <= '0;
      bin <= '0;
    end else begin
      slot <= slot + 4'd1;
      if (issue) begin
        bin <= bin + 8'd1;
        lane <= (int'(lane) == LANES - 1) ? '0 : lane + LANE_BITS'(1);
      end
    end
  end

  // request, then the words two cycles later with op_valid
  logic [LANES-1:0] request;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] op_valid;
  logic [7:0]       pending_addr;
  logic [7:0]       op_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_en <= 1'b0;
      request <= '0;
      pending <= '0;
      op_valid <= '0;
    end else begin
      acc_en <= issue & !abort;
      for (int l = 0; l < LANES; l++) begin
        request[l] <= issue & !abort & (int'(lane) == l);
      end
      pending <= request;
      op_valid <= pending;
    end
  end

  always_ff @(posedge gclk) begin
    acc_addr <= bin;
    pending_addr <= acc_addr;
    op_addr <= pending_addr;
  end

  // lambda is held from the run's start; a copy is taken here at the solve's
  // start, two cycles before the first operands, next to the lanes' adders
  logic [22:0] lambda_q;

  always_ff @(posedge gclk) begin
    if (start) begin
      lambda_q <= lambda;
    end
  end

  // lanes
  logic [LANES-1:0] w_valid;
  logic [7:0]       w_addr [LANES];
  logic [63:0]      w0_data [LANES];
  logic [63:0]      w1_data [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    solver_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .op_valid    (op_valid[l]),
      .op_addr     (op_addr),
      .lambda      (lambda_q),
      .acc_d       (acc_d_rdata),
      .acc_o       (acc_o_rdata),
      .acc_p0      (acc_p0_rdata),
      .acc_p1      (acc_p1_rdata),
      .acc_p2      (acc_p2_rdata),
      .acc_p3      (acc_p3_rdata),
      .det_valid   (),
      .det_m       (),
      .det_e       (),
      .recip_valid (),
      .recip_q     (),
      .w_valid     (w_valid[l]),
      .w_addr      (w_addr[l]),
      .w0_data     (w0_data[l]),
      .w1_data     (w1_data[l])
    );
  end

  // weight writes, selected by an or because no two lanes finish in the same cycle
  logic [7:0]  select_addr;
  logic [63:0] select0;
  logic [63:0] select1;

  always_comb begin
    select_addr = '0;
    select0 = '0;
    select1 = '0;
    for (int l = 0; l < LANES; l++) begin
      select_addr = select_addr | (w_addr[l] & {8{w_valid[l]}});
      select0 = select0 | (w0_data[l] & {64{w_valid[l]}});
      select1 = select1 | (w1_data[l] & {64{w_valid[l]}});
    end
  end

  always_ff @(posedge gclk) begin
    wt_addr <= select_addr;
    wt0_wdata <= select0;
    wt1_wdata <= select1;
  end

  assign wt_we = wt_en;

  // bin 255 is issued last and written last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      wt_en <= 1'b0;
    end else begin
      wt_en <= busy & !abort & (|w_valid);
      done <= busy & !abort & wt_en & (wt_addr == 8'hff);
      if (start | abort) begin
        busy <= start & !abort;
      end else if (wt_en & (wt_addr == 8'hff)) begin
        busy <= 1'b0;
      end
    end
  end

endmodule

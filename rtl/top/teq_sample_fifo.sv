// Eight-entry sample FIFO for one partition
module teq_sample_fifo #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             full_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [8];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             pop;

  assign out_valid = count != 4'd0;
  assign out_data  = entry[read_pointer];
  assign pop       = out_valid && out_ready;
  assign full      = count[3];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end else if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  assign full_next = count_next[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    teq_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_pointer == i)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entry[i] = entry_data;
  end

endmodule

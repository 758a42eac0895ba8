// Two-entry descriptor queue with a registered desc_ready.
module desc_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,

    input  logic [63:0] desc_data,
    input  logic        desc_valid,
    output logic        desc_ready,

    output logic        head_valid,
    output logic [63:0] head_desc,
    input  logic        head_pop,
    output logic [1:0]  queue_count
);

  logic [63:0] tail_desc;
  logic        push;
  logic [1:0]  count_next;

  assign push       = desc_valid && desc_ready;
  assign head_valid = queue_count != 2'd0;
  assign count_next = queue_count + {1'b0, push} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_next;
    end
  end

  // ENTRIES
  // A push lands in the first free entry after this cycle's pop.
  always_ff @(posedge clk) begin
    if (head_pop) begin
      head_desc <= tail_desc;
    end
    if (push && count_next == 2'd1) begin
      head_desc <= desc_data;
    end
    if (push && count_next == 2'd2) begin
      tail_desc <= desc_data;
    end
  end

endmodule

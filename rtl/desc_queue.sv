// Two-entry descriptor queue behind an input register, with a registered desc_ready.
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
    output logic [1:0]  queue_count     // descriptors held, input register included
);

  logic        in_valid;
  logic [63:0] in_desc;
  logic [63:0] tail_desc;
  logic [1:0]  entries;
  logic [1:0]  entries_next;
  logic        accept;
  logic [1:0]  held_next;

  // INPUT REGISTER
  // The port lands in a flop, and the queue is written from there a cycle
  // later. desc_ready counts that flop, so the queue never overflows.
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_desc <= desc_data;
  end

  // OCCUPANCY
  assign head_valid   = entries != 2'd0;
  assign entries_next = entries + {1'b0, in_valid} - {1'b0, head_pop};
  assign held_next    = entries_next + {1'b0, accept};
  assign queue_count  = entries + {1'b0, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= held_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= 2'd0;
    end else begin
      entries <= entries_next;
    end
  end

  // ENTRIES
  // A push lands in the first free entry after this cycle's pop.
  always_ff @(posedge clk) begin
    if (head_pop) begin
      head_desc <= tail_desc;
    end
    if (in_valid && entries_next == 2'd1) begin
      head_desc <= in_desc;
    end
    if (in_valid && entries_next == 2'd2) begin
      tail_desc <= in_desc;
    end
  end

endmodule

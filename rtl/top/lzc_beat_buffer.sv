// Two-beat buffer in front of one engine's serializer.
module lzc_beat_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             full,
  output logic             empty
);

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push & ~pop) begin
        count <= count + 2'd1;
      end else if (pop & ~push) begin
        count <= count - 2'd1;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push & ~write_pointer) begin
      entry0 <= push_data;
    end
    if (push & write_pointer) begin
      entry1 <= push_data;
    end
  end

  assign head_data = read_pointer ? entry1 : entry0;
  assign full = count[1];
  assign empty = (count == 2'd0);

endmodule

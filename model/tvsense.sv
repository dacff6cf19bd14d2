module tvsense (
  input  logic clk,
  input  logic en,
  input  logic start,
  input  logic [5:0] trim,
  output logic [9:0] temp,
  output logic [7:0] volt,
  output logic done
);

  logic busy;
  logic [3:0] count;
  logic [5:0] trim_held;

  // a conversion takes 16 clk cycles from the edge that sees start, then done is high for one cycle
  always_ff @(posedge clk) begin
    if (!en) begin
      busy <= 1'b0;
      count <= 4'd0;
      done <= 1'b0;
    end else if (busy) begin
      count <= count + 4'd1;
      done <= 1'b0;
      if (count == 4'd15) begin
        busy <= 1'b0;
        done <= 1'b1;
        temp <= 10'd400 + {4'd0, trim_held};
        volt <= 8'd180 + {2'd0, trim_held};
      end
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 4'd0;
        trim_held <= trim;
      end
    end
  end

endmodule

module topaz_pe_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][3:0]  read_address,
  output logic [3:0][31:0] read_data,
  input  logic [1:0]       write_enable,
  input  logic [1:0][3:0]  write_address,
  input  logic [1:0][31:0] write_data
);

  logic [31:0] registers [1:15];

  // slot 1 wins when both slots write one register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 1; index < 16; index++) begin
        registers[index] <= 32'd0;
      end
    end else begin
      for (int index = 1; index < 16; index++) begin
        if (write_enable[1] && write_address[1] == 4'(index)) begin
          registers[index] <= write_data[1];
        end else if (write_enable[0] && write_address[0] == 4'(index)) begin
          registers[index] <= write_data[0];
        end
      end
    end
  end

  // read ports with write-through
  logic [31:0] entries [16];

  always_comb begin
    entries[0] = 32'd0;
    for (int index = 1; index < 16; index++) begin
      entries[index] = registers[index];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (write_enable[1] && write_address[1] == read_address[port]) begin
        read_data[port] = write_data[1];
      end else if (write_enable[0] && write_address[0] == read_address[port]) begin
        read_data[port] = write_data[0];
      end else begin
        read_data[port] = entries[read_address[port]];
      end
    end
  end

endmodule

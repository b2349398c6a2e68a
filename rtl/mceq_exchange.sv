// Decision exchange between neighboring carriers and the adjacent instances
module mceq_exchange (
  input  logic [3:0]  dec_valid,
  input  logic [63:0] dec_data,
  input  logic [3:0]  open,
  input  logic [1:0]  link_en,
  input  logic        west_in_valid,
  input  logic [15:0] west_in_data,
  input  logic        east_in_valid,
  input  logic [15:0] east_in_data,
  output logic [3:0]  low_valid,
  output logic [63:0] low_data,
  output logic [3:0]  high_valid,
  output logic [63:0] high_data,
  output logic        west_out_valid,
  output logic [15:0] west_out_data,
  output logic        east_out_valid,
  output logic [15:0] east_out_data
);

  logic [3:0] sent;

  assign sent = dec_valid & open;

  // low neighbors
  assign low_valid = {sent[2:0], west_in_valid && link_en[0]};
  assign low_data = {dec_data[47:0], west_in_data};

  // high neighbors
  assign high_valid = {east_in_valid && link_en[1], sent[3:1]};
  assign high_data = {east_in_data, dec_data[63:16]};

  // adjacent instances
  assign west_out_valid = sent[0] && link_en[0];
  assign west_out_data = dec_data[15:0];
  assign east_out_valid = sent[3] && link_en[1];
  assign east_out_data = dec_data[63:48];

endmodule

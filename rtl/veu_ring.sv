// Ring stage with the configuration and status it reaches across the clock domains

module veu_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  ring_in_op,
  input  logic [31:0] ring_in_data,
  output logic [1:0]  ring_out_op,
  output logic [31:0] ring_out_data,
  input  logic [7:0]  flag_set,
  output logic [4:0]  cfg_scale
);

  logic        core_reset_hold;
  logic        core_reset_active;
  logic        core_reset_ack;
  logic        status_request;
  logic [12:0] status_word;
  logic        status_ack;
  logic        update_request;
  logic [12:0] update_word;
  logic        update_ack;

  veu_ring_node node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .ring_in_op        (ring_in_op),
    .ring_in_data      (ring_in_data),
    .ring_out_op       (ring_out_op),
    .ring_out_data     (ring_out_data),
    .core_reset_hold   (core_reset_hold),
    .core_reset_active (core_reset_active),
    .core_reset_ack    (core_reset_ack),
    .status_request    (status_request),
    .status_word       (status_word),
    .status_ack        (status_ack),
    .update_request    (update_request),
    .update_word       (update_word),
    .update_ack        (update_ack)
  );

  veu_config_status config_status (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ring_rst_n        (ring_rst_n),
    .flag_set          (flag_set),
    .cfg_scale         (cfg_scale),
    .core_reset_hold   (core_reset_hold),
    .core_reset_active (core_reset_active),
    .core_reset_ack    (core_reset_ack),
    .status_request    (status_request),
    .status_word       (status_word),
    .status_ack        (status_ack),
    .update_request    (update_request),
    .update_word       (update_word),
    .update_ack        (update_ack)
  );

endmodule

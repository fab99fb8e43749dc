module src_top_spine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       dist_valid,
  input  logic [51:0]      dist_data,
  input  logic             dist_paused,
  input  logic [3:0]       win_valid,
  input  logic             win_loaded,
  input  logic             win_start,
  input  logic             win_last,
  input  logic [19:0]      win_user,
  input  logic [7:0]       win_line,
  input  logic [255:0]     win_data,
  input  logic [3:0]       hit_credit,

  output logic [3:0]       slice_dist_valid,
  output logic [51:0]      slice_dist_data,
  output logic             slice_dist_paused,
  output logic [3:0]       slice_win_valid,
  output logic             slice_win_start,
  output logic             slice_win_last,
  output logic [19:0]      slice_win_user,
  output logic [7:0]       slice_win_line,
  output logic [255:0]     slice_win_data,
  output logic [3:0]       slice_hit_credit,

  input  logic [3:0]       slice_dist_credit,
  input  logic [3:0]       slice_dist_end_credit,
  input  logic [3:0]       slice_release_valid,
  input  logic [3:0][7:0]  slice_release_lines,
  input  logic [3:0]       slice_hit_valid,
  input  logic [3:0][47:0] slice_hit_data,

  output logic [3:0]       dist_credit,
  output logic [3:0]       dist_end_credit,
  output logic [3:0]       release_valid,
  output logic [3:0][7:0]  release_lines,
  output logic [3:0]       hit_valid,
  output logic [3:0][47:0] hit_data
);

  logic [3:0]       west_dist_valid;
  logic [51:0]      west_dist_data;
  logic             west_dist_paused;
  logic [3:0]       west_win_valid;
  logic             west_win_start;
  logic             west_win_last;
  logic [19:0]      west_win_user;
  logic [7:0]       west_win_line;
  logic [255:0]     west_win_data;
  logic [3:0]       west_hit_credit;
  logic             west_win_loaded;
  logic             west_win_clk;
  logic             slice_win_clk;

  logic [3:0]       middle_dist_credit;
  logic [3:0]       middle_dist_end_credit;
  logic [3:0]       middle_release_valid;
  logic [3:0][7:0]  middle_release_lines;
  logic [3:0]       middle_hit_valid;
  logic [3:0][47:0] middle_hit_data;

  // outbound, west then middle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_dist_valid <= '0;
      west_dist_paused <= 1'b0;
      west_win_valid <= '0;
      west_hit_credit <= '0;
      slice_dist_valid <= '0;
      slice_dist_paused <= 1'b0;
      slice_win_valid <= '0;
      slice_hit_credit <= '0;
    end else begin
      west_dist_valid <= dist_valid;
      west_dist_paused <= dist_paused;
      west_win_valid <= win_valid;
      west_hit_credit <= hit_credit;
      slice_dist_valid <= west_dist_valid;
      slice_dist_paused <= west_dist_paused;
      slice_win_valid <= west_win_valid;
      slice_hit_credit <= west_hit_credit;
    end
  end

  always_ff @(posedge clk) begin
    west_win_loaded <= win_loaded;
    west_dist_data <= dist_data;
    west_win_line <= win_line;
    slice_dist_data <= west_dist_data;
    slice_win_line <= west_win_line;
  end

  // the beat fields come from the input register, which changes only at the edge before win_loaded, so each stage
  // copies them only after the stage ahead has changed. The strobes have no reset, because a beat may still be taken
  // in a reset cycle, and the copies during a reset set up the stages after power-up.
  clock_gate u_west_win_gate (
    .clk(clk),
    .enable(!rst_n || win_loaded),
    .test_enable(test_enable),
    .gated_clk(west_win_clk)
  );

  always_ff @(posedge west_win_clk) begin
    west_win_start <= win_start;
    west_win_last <= win_last;
    west_win_user <= win_user;
    west_win_data <= win_data;
  end

  clock_gate u_slice_win_gate (
    .clk(clk),
    .enable(!rst_n || west_win_loaded),
    .test_enable(test_enable),
    .gated_clk(slice_win_clk)
  );

  always_ff @(posedge slice_win_clk) begin
    slice_win_start <= west_win_start;
    slice_win_last <= west_win_last;
    slice_win_user <= west_win_user;
    slice_win_data <= west_win_data;
  end

  // inbound, middle then west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_dist_credit <= '0;
      middle_dist_end_credit <= '0;
      middle_release_valid <= '0;
      middle_hit_valid <= '0;
      dist_credit <= '0;
      dist_end_credit <= '0;
      release_valid <= '0;
      hit_valid <= '0;
    end else begin
      middle_dist_credit <= slice_dist_credit;
      middle_dist_end_credit <= slice_dist_end_credit;
      middle_release_valid <= slice_release_valid;
      middle_hit_valid <= slice_hit_valid;
      dist_credit <= middle_dist_credit;
      dist_end_credit <= middle_dist_end_credit;
      release_valid <= middle_release_valid;
      hit_valid <= middle_hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_release_lines <= slice_release_lines;
    middle_hit_data <= slice_hit_data;
    release_lines <= middle_release_lines;
    hit_data <= middle_hit_data;
  end

endmodule

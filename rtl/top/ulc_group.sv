module ulc_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_first_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] rho,
  output logic        init_done,
  input  logic [41:0] pol0_beam,
  input  logic        pol0_valid,
  output logic        pol0_ready,
  input  logic [41:0] pol1_beam,
  input  logic        pol1_valid,
  output logic        pol1_ready,
  output logic [31:0] fh_data,
  output logic [5:0]  fh_sb,
  output logic [3:0]  fh_sym,
  output logic        fh_valid,
  input  logic        fh_ready,
  output logic [15:0] drops
);

  // pairs of beams
  logic [31:0] head_z0;
  logic [31:0] head_z1;
  logic [5:0]  head_sb;
  logic [3:0]  head_sym;
  logic        head_valid;
  logic        take;

  ulc_align u_align (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pol0_beam (pol0_beam),
    .pol0_valid(pol0_valid),
    .pol0_ready(pol0_ready),
    .pol1_beam (pol1_beam),
    .pol1_valid(pol1_valid),
    .pol1_ready(pol1_ready),
    .pair_z0   (head_z0),
    .pair_z1   (head_z1),
    .pair_sb   (head_sb),
    .pair_sym  (head_sym),
    .pair_valid(head_valid),
    .pair_ready(take),
    .drops     (drops)
  );

  // frame of 16 cycles: pair taken in phase 0, combiner 3-4, correlation 5-7, solver 9-15 and 0;
  // an idle group waits in phase 0, so a pair is taken as it arrives and a group that has waited catches up
  logic [15:0] phase;
  logic        group_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 16'h0001;
    else if (!phase[0] || take || group_busy)
      phase <= {phase[14:0], phase[15]};
  end

  // a new slot may not reuse a bank whose solves are still pending or in flight
  logic       comb_busy;
  logic [1:0] corr_pending;
  logic [1:0] solve_busy;
  logic       run_valid;
  logic [5:0] pair_sb;
  logic [3:0] pair_sym;
  logic       head_bank;
  logic       run_bank;
  logic       head_new_run;
  logic       head_new_slot;
  logic       bank_blocked;

  assign head_bank = head_sym >= 4'd7;
  assign run_bank = pair_sym >= 4'd7;
  assign head_new_run = !run_valid || head_sb != pair_sb || head_sym != pair_sym;
  assign head_new_slot = !run_valid || head_bank != run_bank;
  assign bank_blocked = corr_pending[head_bank] || solve_busy[head_bank];
  assign group_busy = comb_busy || corr_pending != '0 || solve_busy != '0;
  assign take = phase[0] && init_done && head_valid && !comb_busy && !(head_new_slot && bank_blocked);

  // pair register: the correlator is done with a pair within its frame, the combiner may hold it longer
  logic [31:0] z0;
  logic [31:0] z1;
  logic [5:0]  end_sb;
  logic [3:0]  end_sym;
  logic        frame_pair;
  logic        new_run;
  logic        run_end;
  logic        slot_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      frame_pair <= 1'b0;
    end else begin
      if (phase[0])
        frame_pair <= take;
      if (take)
        run_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      z0 <= head_z0;
      z1 <= head_z1;
      pair_sb <= head_sb;
      pair_sym <= head_sym;
      end_sb <= pair_sb;
      end_sym <= pair_sym;
      new_run <= head_new_run;
      run_end <= run_valid && head_new_run;
      slot_start <= head_new_slot;
    end
  end

  // units
  logic [31:0] corr_a;
  logic [31:0] corr_b;
  logic        corr_conj;
  logic [31:0] solve_a;
  logic [31:0] solve_b;
  logic        solve_conj;
  logic [31:0] comb_a;
  logic [31:0] comb_b;
  logic        comb_conj;
  logic [65:0] product;
  logic        solve_start;
  logic        solve_bank;
  logic [5:0]  solve_sb;
  logic        unit_request;
  logic [6:0]  unit_address;
  logic        unit_accept;
  logic [63:0] ac_word;
  logic [63:0] b_word;
  logic        write_request;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  ulc_corr u_corr (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .frame_pair  (frame_pair),
    .new_run     (new_run),
    .run_end     (run_end),
    .slot_start  (slot_start),
    .pair_sb     (pair_sb),
    .pair_sym    (pair_sym),
    .end_sb      (end_sb),
    .end_sym     (end_sym),
    .z0          (z0),
    .z1          (z1),
    .mul_a       (corr_a),
    .mul_b       (corr_b),
    .mul_conj    (corr_conj),
    .product     (product),
    .solve_start (solve_start),
    .solve_bank  (solve_bank),
    .solve_sb    (solve_sb),
    .ac_word     (ac_word),
    .b_word      (b_word),
    .unit_request(unit_request),
    .unit_address(unit_address),
    .unit_accept (unit_accept),
    .bank_pending(corr_pending)
  );

  ulc_solve u_solve (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .slot_start   (frame_pair && slot_start && phase[1]),
    .slot_bank    (pair_sym >= 4'd7),
    .rho          (rho),
    .start        (solve_start),
    .start_bank   (solve_bank),
    .start_sb     (solve_sb),
    .ac_word      (ac_word),
    .b_word       (b_word),
    .mul_a        (solve_a),
    .mul_b        (solve_b),
    .mul_conj     (solve_conj),
    .product      (product[63:0]),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .bank_busy    (solve_busy)
  );

  ulc_comb u_comb (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_first_n(reset_first_n),
    .phase        (phase),
    .start        (start),
    .init_done    (init_done),
    .take         (take),
    .frame_pair   (frame_pair),
    .new_run      (new_run),
    .slot_start   (slot_start),
    .pair_sb      (pair_sb),
    .pair_sym     (pair_sym),
    .z0           (z0),
    .z1           (z1),
    .busy         (comb_busy),
    .mul_a        (comb_a),
    .mul_b        (comb_b),
    .mul_conj     (comb_conj),
    .product      (product),
    .write_request(write_request),
    .write_address(write_address),
    .write_data   (write_data),
    .unit_request (unit_request),
    .unit_address (unit_address),
    .unit_accept  (unit_accept),
    .fh_data      (fh_data),
    .fh_sb        (fh_sb),
    .fh_sym       (fh_sym),
    .fh_valid     (fh_valid),
    .fh_ready     (fh_ready)
  );

  // shared multiplier; each unit drives zeros outside its own phases
  ulc_cmul u_cmul (
    .clk (clk),
    .conj(corr_conj || solve_conj || comb_conj),
    .a   (corr_a | solve_a | comb_a),
    .b   (corr_b | solve_b | comb_b),
    .p   (product)
  );

endmodule

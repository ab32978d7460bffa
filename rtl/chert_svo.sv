module chert_svo #(
  parameter int CORRELATORS = 3
) (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [31:0] smp_data,
  input  logic [3:0]  smp_valid,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets and their copies across the crossing
  logic smp_reset_n;
  logic sample_up;
  logic fabric_up;
  logic sample_alive;
  logic sample_reset;
  logic fabric_alive;
  logic fabric_reset;

  svo_reset_sync u_reset_sync (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (smp_reset_n)
  );

  always_ff @(posedge smp_clk or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      sample_up <= 1'b0;
    end else begin
      sample_up <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fabric_up <= 1'b0;
    end else begin
      fabric_up <= 1'b1;
    end
  end

  // Starts in reset, so that the fabric side sends nothing until it has seen the
  // sample domain up. A copy that started at alive could show a sample reset
  // already over, and the crossings would then cancel a request that the
  // sample side had taken.
  svo_sync u_sync_sample_reset (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (sample_up),
    .q     (sample_alive)
  );

  svo_sync u_sync_fabric_reset (
    .clk   (smp_clk),
    .rst_n (smp_reset_n),
    .d     (fabric_up),
    .q     (fabric_alive)
  );

  assign sample_reset = ~sample_alive;
  assign fabric_reset = ~fabric_alive;

  // channel status
  logic [3:0] clearing;
  logic [3:0] running;
  logic [7:0] status;
  logic [3:0] status_clearing;
  logic [3:0] status_running;
  logic [3:0] rec_lost;
  logic [3:0] status_lost;

  // the channel decodes its state, so the bits are registered before the synchronizers
  always_ff @(posedge smp_clk or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      status <= '0;
    end else begin
      status <= {running, clearing};
    end
  end

  svo_sync #(
    .WIDTH (8)
  ) u_sync_status (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (status),
    .q     ({status_running, status_clearing})
  );

  // loss flags are registers of the sample domain already
  svo_sync #(
    .WIDTH (4)
  ) u_sync_lost (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (rec_lost),
    .q     (status_lost)
  );

  // fabric register file
  logic [3:0]                        enable;
  logic [3:0][2:0]                   scale;
  logic [3:0][2:0]                   leak;
  logic [3:0][3:0]                   dc_shift;
  logic [3:0][15:0]                  peak_thresh;
  logic [3:0][15:0]                  sync_thresh;
  logic [3:0][9:0]                   win_len;
  logic [3:0][15:0]                  nom_step;
  logic [3:0][15:0]                  min_step;
  logic [3:0][7:0]                   kp;
  logic [3:0][7:0]                   ki;
  logic [3:0][15:0]                  bias;
  logic [3:0][31:0]                  lat_arm_sample;
  logic [3:0][CORRELATORS-1:0][30:0] templates;
  logic [3:0][CORRELATORS-1:0]       az;
  logic [3:0][CORRELATORS-1:0][1:0]  role;
  logic                              write_valid;
  logic [11:2]                       write_address;
  logic                              config_busy;
  logic                              fetch_start;
  logic [1:0]                        fetch_channel;
  logic [2:0]                        fetch_select;
  logic [7:0]                        fetch_entry;
  logic                              fetch_finish;
  logic                              fetch_failed;
  logic [63:0]                       fetch_data;

  svo_ahb #(
    .CORRELATORS (CORRELATORS)
  ) u_ahb (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .clearing       (status_clearing),
    .running        (status_running),
    .rec_lost       (status_lost),
    .sample_reset   (sample_reset),
    .config_busy    (config_busy),
    .enable         (enable),
    .scale          (scale),
    .leak           (leak),
    .dc_shift       (dc_shift),
    .peak_thresh    (peak_thresh),
    .sync_thresh    (sync_thresh),
    .win_len        (win_len),
    .nom_step       (nom_step),
    .min_step       (min_step),
    .kp             (kp),
    .ki             (ki),
    .bias           (bias),
    .lat_arm_sample (lat_arm_sample),
    .templates      (templates),
    .az             (az),
    .role           (role),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .read_start     (fetch_start),
    .read_channel   (fetch_channel),
    .read_select    (fetch_select),
    .read_entry     (fetch_entry),
    .read_finish    (fetch_finish),
    .read_failed    (fetch_failed),
    .read_data      (fetch_data)
  );

  // configuration crossing
  logic [3:0]                        cfg_enable;
  logic [3:0][2:0]                   cfg_scale;
  logic [3:0][2:0]                   cfg_leak;
  logic [3:0][3:0]                   cfg_dc_shift;
  logic [3:0][15:0]                  cfg_peak_thresh;
  logic [3:0][15:0]                  cfg_sync_thresh;
  logic [3:0][9:0]                   cfg_win_len;
  logic [3:0][15:0]                  cfg_nom_step;
  logic [3:0][15:0]                  cfg_min_step;
  logic [3:0][7:0]                   cfg_kp;
  logic [3:0][7:0]                   cfg_ki;
  logic [3:0][15:0]                  cfg_bias;
  logic [3:0][CORRELATORS-1:0][30:0] cfg_template;
  logic [3:0][CORRELATORS-1:0]       cfg_az;
  logic [3:0][CORRELATORS-1:0][1:0]  cfg_role;
  logic [3:0]                        cfg_lat_arm;
  logic [3:0][31:0]                  cfg_lat_arm_sample;

  svo_cdc_config #(
    .CORRELATORS (CORRELATORS)
  ) u_cdc_config (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .sample_reset       (sample_reset),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .enable             (enable),
    .scale              (scale),
    .leak               (leak),
    .dc_shift           (dc_shift),
    .peak_thresh        (peak_thresh),
    .sync_thresh        (sync_thresh),
    .win_len            (win_len),
    .nom_step           (nom_step),
    .min_step           (min_step),
    .kp                 (kp),
    .ki                 (ki),
    .bias               (bias),
    .lat_arm_sample     (lat_arm_sample),
    .templates          (templates),
    .az                 (az),
    .role               (role),
    .busy               (config_busy),
    .smp_clk            (smp_clk),
    .smp_rst_n          (smp_reset_n),
    .fabric_reset       (fabric_reset),
    .cfg_enable         (cfg_enable),
    .cfg_scale          (cfg_scale),
    .cfg_leak           (cfg_leak),
    .cfg_dc_shift       (cfg_dc_shift),
    .cfg_peak_thresh    (cfg_peak_thresh),
    .cfg_sync_thresh    (cfg_sync_thresh),
    .cfg_win_len        (cfg_win_len),
    .cfg_nom_step       (cfg_nom_step),
    .cfg_min_step       (cfg_min_step),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_bias           (cfg_bias),
    .cfg_template       (cfg_template),
    .cfg_az             (cfg_az),
    .cfg_role           (cfg_role),
    .cfg_lat_arm        (cfg_lat_arm),
    .cfg_lat_arm_sample (cfg_lat_arm_sample)
  );

  // read crossing
  logic [3:0]       read_request;
  logic [2:0]       read_select;
  logic [7:0]       read_entry;
  logic [3:0]       read_done;
  logic [3:0]       read_error;
  logic [3:0][63:0] read_data;

  svo_cdc_read u_cdc_read (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .sample_reset  (sample_reset),
    .start         (fetch_start),
    .start_channel (fetch_channel),
    .start_select  (fetch_select),
    .start_entry   (fetch_entry),
    .finish        (fetch_finish),
    .failed        (fetch_failed),
    .data          (fetch_data),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_reset_n),
    .fabric_reset  (fabric_reset),
    .read_request  (read_request),
    .read_select   (read_select),
    .read_entry    (read_entry),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  // channels
  logic [3:0]       record_valid;
  logic [3:0][63:0] record_data;
  logic [3:0]       record_pop;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    svo_channel #(
      .CORRELATORS (CORRELATORS),
      .CHANNEL     (c)
    ) u_channel (
      .clk             (smp_clk),
      .rst_n           (smp_reset_n),
      .smp_data        (smp_data[8*c +: 8]),
      .smp_valid       (smp_valid[c]),
      .cfg_enable      (cfg_enable[c]),
      .cfg_scale       (cfg_scale[c]),
      .cfg_leak        (cfg_leak[c]),
      .cfg_dc_shift    (cfg_dc_shift[c]),
      .cfg_peak_thresh (cfg_peak_thresh[c]),
      .cfg_sync_thresh (cfg_sync_thresh[c]),
      .cfg_win_len     (cfg_win_len[c]),
      .cfg_nom_step    (cfg_nom_step[c]),
      .cfg_min_step    (cfg_min_step[c]),
      .cfg_kp          (cfg_kp[c]),
      .cfg_ki          (cfg_ki[c]),
      .cfg_bias        (cfg_bias[c]),
      .cfg_template    (cfg_template[c]),
      .cfg_az          (cfg_az[c]),
      .cfg_role        (cfg_role[c]),
      .lat_arm         (cfg_lat_arm[c]),
      .lat_arm_sample  (cfg_lat_arm_sample[c]),
      .read_request    (read_request[c]),
      .read_select     (read_select),
      .read_entry      (read_entry),
      .read_done       (read_done[c]),
      .read_error      (read_error[c]),
      .read_data       (read_data[c]),
      .clearing        (clearing[c]),
      .running         (running[c]),
      .rec_lost        (rec_lost[c]),
      .record_valid    (record_valid[c]),
      .record_data     (record_data[c]),
      .record_pop      (record_pop[c])
    );
  end

  // record port
  svo_record_mux u_record_mux (
    .clk          (smp_clk),
    .rst_n        (smp_reset_n),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_pop   (record_pop),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // The burst type and protection of AHB-Lite are ignored, and the scan inputs
  // are only joined by the layout, so these ports are read by nothing here.
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, scan_en, scan_in};

endmodule

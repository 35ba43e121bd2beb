module teq_tb_extra;

  timeunit 1ns;
  timeprecision 1ps;

  import teq_pkg::*;
  import teq_tb_pkg::*;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic scan_en = 1'b0;
  wire adc_clk;
  wire adc_sync;
  wire [11:0] adc_data;
  wire out_clk;
  wire [3:0] out_data;
  wire out_valid;
  wire out_start;
  wire spi_sclk;
  wire spi_csn;
  wire spi_mosi;
  wire spi_miso;
  wire tck;
  wire tms;
  wire tdi;
  wire tdo;

  teq_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_sync  (adc_sync),
    .adc_data  (adc_data),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (scan_en)
  );

  teq_tb_adc u_adc (
    .adc_clk  (adc_clk),
    .adc_sync (adc_sync),
    .adc_data (adc_data)
  );

  teq_tb_spi u_spi (
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  teq_tb_tap u_tap (
    .trst_n (trst_n),
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  teq_tb_output u_output (
    .rst_n     (rst_n),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_start (out_start)
  );

  // run settings
  real period_ns = CLOCK_PERIOD_NS;
  string test = "";
  real watchdog_ns = 0.0;
  real deadline_ns = 0.0;
  longint cycles = 0;
  bit x_check = 1'b0;

  // case vectors
  string case_name = "";
  logic [16:0] case_word [0:MAX_WORDS-1];
  logic [4:0] case_nibble [0:MAX_NIBBLES-1];
  logic [16:0] case_register [0:2*MAX_REGISTER_WRITES-1];
  int word_count = 0;
  int nibble_count = 0;
  int register_writes = 0;
  int block_count = 0;
  int block_start [0:MAX_BLOCKS];
  int tail_words = 0;
  int data_count = 0;
  int case_iterations = 5;
  int data_index [0:MAX_BLOCKS-1];

  // info.txt keys that the bench checks, -1 where absent
  int info_blocks = -1;
  int info_data_blocks = -1;
  int info_iterations = -1;
  int info_runs = 0;
  int info_run [0:MAX_BLOCKS-1];
  int info_syncs [$];
  int info_train_period = -1;
  int info_expect_blocks = -1;
  int info_expect_overruns = -1;
  int info_expect_sync_errors = -1;
  int info_expect_timeouts = -1;
  int info_expect_window_errors = -1;
  int info_expect_last_iter = -1;
  int info_bit_errors = -1;
  real info_carrier_phase = 0.0;
  real info_carrier_offset_hz = 0.0;

  // host writes while the case runs, each after the last nibble of an output block counted from 1
  int spi_write_block [$];
  logic [6:0] spi_write_address [$];
  logic [15:0] spi_write_data [$];

  // first-nibble latencies of this run's output blocks, from latency.txt beside the case
  string run_key = "";
  string latency_path = "";
  int latency_figure [0:MAX_BLOCKS-1];
  int latency_figures = 0;
  bit latency_record = 1'b0;
  bit latency_needed = 1'b1;

  // core clock edges from the capture of a reference adc word to a counter's event, from the clear file
  localparam string CLEAR_PATH = "tests/cases/counter_clear/edges.txt";
  string clear_line [string];
  int clear_spi_edges = -1;
  bit clear_loaded = 1'b0;
  bit clear_record = 1'b0;

  // outputs that the run expects, in order
  int expect_count = 0;
  int expect_last_word [0:MAX_BLOCKS-1];
  int expect_source [0:MAX_BLOCKS-1];
  int expect_iterations [0:MAX_BLOCKS-1];
  int measured_latency [0:MAX_BLOCKS-1];
  int measured_iterations [0:MAX_BLOCKS-1];

  localparam int OUTPUT_TIMEOUT_CYCLES = 2 * BLOCK_CYCLES;
  localparam real HALF_PI = 1.5707963;

  // 500 Hz advances the carrier by about 1.7 rad over a block, which the second training run's start must
  // take from the proportional term when the integrator is off.
  localparam real FIRST_ORDER_OFFSET_HZ = 500.0;
  localparam logic [3:0] KI_OFF = 4'hF;

  always @(posedge clk) begin
    cycles++;
  end

  // no output is unknown once reset has acted
  always @(posedge clk) begin
    if (x_check && unknown({out_clk, out_data, out_valid, out_start})) begin
      fail($sformatf("an output is unknown at %0.1f ns", now_ns()));
    end
  end

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  task automatic wait_ns(input real delay);
    #(delay * 1.0ns);
  endtask

  task automatic wait_cycles(input int count);
    #(count * period_ns * 1.0ns);
  endtask

  task automatic wait_captured(input int index);
    while (u_adc.captured <= index) begin
      #(ADC_PERIOD_NS * 1.0ns);
    end
  endtask

  // wakes just after the edge that captures the word, to time events from it
  task automatic wait_captured_exactly(input int index);
    while (u_adc.captured <= index) begin
      @(posedge adc_clk);
      wait_ns(1.0);
    end
  endtask

  task automatic wait_adc_stopped();
    while (u_adc.running || adc_clk) begin
      #(ADC_PERIOD_NS * 1.0ns);
    end
  endtask

  function automatic void set_deadline(input real from_now_ns);
    if (watchdog_ns == 0.0) begin
      deadline_ns = now_ns() + from_now_ns;
    end
  endfunction

  function automatic real stream_ns();
    return (u_adc.length - u_adc.next_word) * ADC_PERIOD_NS;
  endfunction

  // vectors

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // numbers separated by commas
  function automatic void read_list(input string text, output int values [$]);
    int number;
    bit digits;
    number = 0;
    digits = 1'b0;
    values = {};
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        number = 10 * number + int'(text[i]) - 48;
        digits = 1'b1;
      end else if (digits) begin
        values.push_back(number);
        number = 0;
        digits = 1'b0;
      end
    end
  endfunction

  // B:AA:VVVV items separated by commas, with the block in decimal and the address and value in hex
  function automatic bit read_writes(input string text);
    int field;
    int block;
    logic [15:0] number;
    int digit;
    spi_write_block = {};
    spi_write_address = {};
    spi_write_data = {};
    field = 0;
    block = 0;
    number = 16'h0000;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "," || text[i] == "\n" || text[i] == "\r" || text[i] == " ") begin
        if (field == 2) begin
          spi_write_block.push_back(block);
          spi_write_data.push_back(number);
        end else if (field != 0 || block != 0) begin
          return 1'b0;
        end
        field = 0;
        block = 0;
        number = 16'h0000;
      end else if (text[i] == ":") begin
        if (field == 1) begin
          spi_write_address.push_back(number[6:0]);
        end else if (field != 0) begin
          return 1'b0;
        end
        field++;
        number = 16'h0000;
      end else begin
        digit = text[i] >= "0" && text[i] <= "9" ? int'(text[i]) - 48
              : (text[i] >= "a" && text[i] <= "f" ? int'(text[i]) - 87
                 : (text[i] >= "A" && text[i] <= "F" ? int'(text[i]) - 55 : -1));
        if (digit < 0 || (field == 0 && digit > 9)) begin
          return 1'b0;
        end
        if (field == 0) begin
          block = 10 * block + digit;
        end else begin
          number = {number[11:0], 4'(digit)};
        end
      end
    end
    return spi_write_block.size() == spi_write_address.size();
  endfunction

  function automatic void read_info(input string path);
    int descriptor;
    string line;
    int equals;
    string key;
    string text;
    int value;
    int values [$];
    info_blocks = -1;
    info_data_blocks = -1;
    info_iterations = -1;
    info_runs = 0;
    info_syncs = {};
    info_train_period = -1;
    info_expect_blocks = -1;
    info_expect_overruns = -1;
    info_expect_sync_errors = -1;
    info_expect_timeouts = -1;
    info_expect_window_errors = -1;
    info_expect_last_iter = -1;
    info_bit_errors = -1;
    info_carrier_phase = 0.0;
    info_carrier_offset_hz = 0.0;
    spi_write_block = {};
    spi_write_address = {};
    spi_write_data = {};
    descriptor = $fopen(path, "r");
    while (!$feof(descriptor)) begin
      line = "";
      if ($fgets(line, descriptor) == 0) begin
        break;
      end
      equals = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "=" && equals < 0) begin
          equals = i;
        end
      end
      if (equals > 0) begin
        key = line.substr(0, equals - 1);
        text = line.substr(equals + 1, line.len() - 1);
        value = text.atoi();
        if (key == "blocks") begin
          info_blocks = value;
        end else if (key == "data_blocks") begin
          info_data_blocks = value;
        end else if (key == "iterations") begin
          info_iterations = value;
        end else if (key == "iterations_run") begin
          read_list(text, values);
          info_runs = 0;
          foreach (values[i]) begin
            if (info_runs < MAX_BLOCKS) begin
              info_run[info_runs] = values[i];
              info_runs++;
            end
          end
        end else if (key == "sync_samples") begin
          read_list(text, info_syncs);
        end else if (key == "train_period") begin
          info_train_period = value;
        end else if (key == "expect_blocks") begin
          info_expect_blocks = value;
        end else if (key == "expect_overruns") begin
          info_expect_overruns = value;
        end else if (key == "expect_sync_errors") begin
          info_expect_sync_errors = value;
        end else if (key == "expect_adc_timeouts") begin
          info_expect_timeouts = value;
        end else if (key == "expect_window_errors") begin
          info_expect_window_errors = value;
        end else if (key == "expect_last_iter") begin
          info_expect_last_iter = value;
        end else if (key == "transmitted_bit_errors") begin
          info_bit_errors = value;
        end else if (key == "carrier_phase_rad") begin
          info_carrier_phase = text.atoreal();
        end else if (key == "carrier_offset_hz") begin
          info_carrier_offset_hz = text.atoreal();
        end else if (key == "spi_writes") begin
          if (!read_writes(text)) begin
            fail($sformatf("malformed vectors: %s gives spi_writes=%s", path, text));
          end
        end
      end
    end
    $fclose(descriptor);
  endfunction

  // a line KEY=TEXT, where TEXT keeps its line end
  function automatic bit key_value(input string line, output string key, output string text);
    for (int i = 1; i < line.len(); i++) begin
      if (line[i] == "=") begin
        key = line.substr(0, i - 1);
        text = line.substr(i + 1, line.len() - 1);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the KEY=TEXT lines of a figures file, 0 when it is missing
  function automatic bit read_figures(input string path, output string lines [string]);
    int descriptor;
    string line;
    string key;
    string text;
    lines.delete();
    if (!file_exists(path)) begin
      return 1'b0;
    end
    descriptor = $fopen(path, "r");
    while (!$feof(descriptor)) begin
      line = "";
      if ($fgets(line, descriptor) == 0) begin
        break;
      end
      if (line.len() > 0 && line[0] != "#" && key_value(line, key, text)) begin
        lines[key] = text;
      end
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // figures count cycles of the core period that they were recorded with
  function automatic bit period_recorded(input string path, input string lines [string], input string what);
    real recorded_period_ns;
    recorded_period_ns = lines.exists("period_ns") ? lines["period_ns"].atoreal() : 0.0;
    if (recorded_period_ns - period_ns > 0.0005 || recorded_period_ns - period_ns < -0.0005) begin
      fail($sformatf("%s holds %s for a core period of %0.3f ns, the run uses %0.3f ns", path, what,
                     recorded_period_ns, period_ns));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // The send cycle of a block has no specified value, so the first nibble of every output block is
  // compared with a latency recorded for this run.
  function automatic void read_latency(input string folder);
    string lines [string];
    int values [$];
    latency_path = {folder, "latency.txt"};
    latency_figures = -1;
    if (latency_record || clear_record || !latency_needed) begin
      return;
    end
    if (!read_figures(latency_path, lines)) begin
      fail($sformatf("missing latency figures %s", latency_path));
    end else if (!lines.exists(run_key)) begin
      fail($sformatf("%s holds no latencies for run %s", latency_path, run_key));
    end else if (period_recorded(latency_path, lines, "latencies")) begin
      read_list(lines[run_key], values);
      latency_figures = 0;
      foreach (values[i]) begin
        if (latency_figures < MAX_BLOCKS) begin
          latency_figure[latency_figures] = values[i];
          latency_figures++;
        end
      end
    end
  endfunction

  function automatic void read_clear_edges();
    clear_loaded = 1'b1;
    if (!read_figures(CLEAR_PATH, clear_line)) begin
      fail($sformatf("missing clear figures %s", CLEAR_PATH));
    end else if (period_recorded(CLEAR_PATH, clear_line, "edges")) begin
      clear_spi_edges = clear_line.exists("spi_edges") ? clear_line["spi_edges"].atoi() : -1;
      if (clear_spi_edges <= 0) begin
        fail($sformatf("%s gives no spi_edges", CLEAR_PATH));
      end
    end
  endfunction

  function automatic bit sync_tolerated(input int samples, input int tolerance);
    return samples >= SAMPLES_PER_BLOCK - tolerance && samples <= SAMPLES_PER_BLOCK + tolerance;
  endfunction

  function automatic void load_case(input string name);
    string folder;
    string files [4];
    int training_period;
    int period;
    int since_training;
    int register_entries;
    int tolerance;
    folder = {"tests/cases/", name, "/"};
    files = '{"adc.mem", "out.mem", "regs.mem", "info.txt"};
    case_name = name;
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail($sformatf("missing vectors %s%s", folder, files[i]));
        return;
      end
    end

    for (int i = 0; i < MAX_WORDS; i++) begin
      case_word[i] = 17'h10000;
    end
    for (int i = 0; i < MAX_NIBBLES; i++) begin
      case_nibble[i] = 5'h10;
    end
    for (int i = 0; i < 2 * MAX_REGISTER_WRITES; i++) begin
      case_register[i] = 17'h10000;
    end
    $readmemh({folder, "adc.mem"}, case_word);
    $readmemh({folder, "out.mem"}, case_nibble);
    $readmemh({folder, "regs.mem"}, case_register);
    read_info({folder, "info.txt"});
    read_latency(folder);

    word_count = 0;
    while (word_count < MAX_WORDS && !case_word[word_count][16]) begin
      word_count++;
    end
    nibble_count = 0;
    while (nibble_count < MAX_NIBBLES && !case_nibble[nibble_count][4]) begin
      nibble_count++;
    end
    register_entries = 0;
    while (register_entries < 2 * MAX_REGISTER_WRITES && !case_register[register_entries][16]) begin
      register_entries++;
    end
    register_writes = register_entries / 2;
    if (register_entries % 2 != 0) begin
      fail($sformatf("malformed vectors: %sregs.mem holds an address without data", folder));
    end

    // settings that decide the schedule
    training_period = 0;
    case_iterations = ITERATIONS_RESET;
    tolerance = SYNC_TOLERANCE_RESET;
    for (int i = 0; i < register_writes; i++) begin
      if (case_register[2 * i][6:0] == ADDR_TRAIN_PERIOD) begin
        training_period = case_register[2 * i + 1][7:0];
      end
      if (case_register[2 * i][6:0] == ADDR_ITERATIONS) begin
        case_iterations = case_register[2 * i + 1][3:0];
      end
      if (case_register[2 * i][6:0] == ADDR_SYNC_TOLERANCE) begin
        tolerance = case_register[2 * i + 1][3:0];
      end
    end
    if (case_iterations == 0) begin
      case_iterations = 1;
    end

    // a block starts at its sync, which may lie within the tolerance of 512 samples after the one before
    block_count = 0;
    for (int i = 0; i < word_count; i++) begin
      if (case_word[i][12]) begin
        if (i % WORDS_PER_FRAME != 0 || (block_count == 0) != (i == 0)
            || (block_count > 0 && !sync_tolerated((i - block_start[block_count - 1]) / WORDS_PER_FRAME, tolerance))) begin
          fail($sformatf("malformed vectors: %sadc.mem word %0d has adc_sync 1", folder, i));
          return;
        end
        if (block_count >= MAX_BLOCKS) begin
          fail($sformatf("malformed vectors: %sadc.mem holds more blocks than the bench", folder));
          return;
        end
        block_start[block_count] = i;
        block_count++;
      end
    end
    if (block_count == 0) begin
      fail($sformatf("malformed vectors: %sadc.mem has no adc_sync on word 0", folder));
      return;
    end

    // a last sync with less than a block after it starts the tail
    tail_words = 0;
    if (word_count - block_start[block_count - 1] < WORDS_PER_BLOCK) begin
      block_count--;
      tail_words = word_count - block_start[block_count];
    end
    block_start[block_count] = word_count - tail_words;
    if (block_count < 2) begin
      fail($sformatf("malformed vectors: %sadc.mem holds %0d words, less than two blocks", folder, word_count));
    end
    if (info_syncs.size() > 0) begin
      if (info_syncs.size() != block_count + (tail_words > 0)) begin
        fail($sformatf("vectors disagree: info.txt gives %0d syncs, adc.mem holds %0d", info_syncs.size(),
                       block_count + (tail_words > 0)));
      end
      foreach (info_syncs[i]) begin
        if (i <= block_count && info_syncs[i] * WORDS_PER_FRAME != block_start[i]) begin
          fail($sformatf("vectors disagree: info.txt gives sync %0d at sample %0d, adc.mem at word %0d", i,
                         info_syncs[i], block_start[i]));
        end
      end
    end

    // The first block trains, and so does every block taken while TRAIN_PERIOD is above 0 and at least that
    // many data blocks have been taken since the last training block. A write after an output block lands
    // long before the next block is taken.
    data_count = 0;
    since_training = 0;
    period = training_period;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      data_index[block] = -1;
      if (block > 0 && block < block_count) begin
        if (period == 0 || since_training < period) begin
          data_index[block] = data_count;
          data_count++;
          since_training = since_training < 255 ? since_training + 1 : 255;
          foreach (spi_write_block[i]) begin
            if (spi_write_block[i] == data_count && spi_write_address[i] == ADDR_TRAIN_PERIOD) begin
              period = spi_write_data[i][7:0];
            end
          end
        end else begin
          since_training = 0;
        end
      end
    end
    foreach (spi_write_block[i]) begin
      if (spi_write_block[i] < 1 || spi_write_block[i] > data_count) begin
        fail($sformatf("vectors disagree: info.txt places a write after output block %0d of %0d", spi_write_block[i],
                       data_count));
      end
    end

    if (nibble_count != data_count * NIBBLES) begin
      fail($sformatf("vectors disagree: %sout.mem holds %0d nibbles for %0d data blocks", folder, nibble_count, data_count));
    end
    if (info_blocks >= 0 && info_blocks != block_count) begin
      fail($sformatf("vectors disagree: info.txt gives %0d blocks, adc.mem holds %0d", info_blocks, block_count));
    end
    if (info_data_blocks >= 0 && info_data_blocks != data_count) begin
      fail($sformatf("vectors disagree: info.txt gives %0d data blocks, the schedule %0d", info_data_blocks, data_count));
    end
    if (info_train_period >= 0 && info_train_period != training_period) begin
      fail($sformatf("vectors disagree: info.txt gives a training period of %0d, regs.mem %0d", info_train_period,
                     training_period));
    end
    if (info_iterations >= 0 && info_iterations != case_iterations && !(info_iterations == 0 && case_iterations == 1)) begin
      fail($sformatf("vectors disagree: info.txt gives %0d iterations, regs.mem %0d", info_iterations, case_iterations));
    end
    if (info_runs != 0 && info_runs != data_count) begin
      fail($sformatf("vectors disagree: info.txt gives iterations for %0d data blocks, the schedule has %0d", info_runs,
                     data_count));
    end
    $display("case %s: %0d blocks, %0d data blocks, %0d tail words, %0d register writes, %0d iterations, %0d writes while running",
             name, block_count, data_count, tail_words, register_writes, case_iterations, spi_write_block.size());
  endfunction

  function automatic void require_blocks(input int count);
    if (block_count < count) begin
      fail($sformatf("vectors of %s hold %0d blocks, this run needs %0d", case_name, block_count, count));
    end
    for (int block = 1; block < count; block++) begin
      if (data_index[block] < 0) begin
        fail($sformatf("block %0d of %s trains, this run needs data blocks after the first", block, case_name));
      end
    end
  endfunction

  // stream building

  function automatic void expect_output(input int last_word, input int source, input int iterations);
    expect_last_word[expect_count] = last_word;
    expect_source[expect_count] = source;
    expect_iterations[expect_count] = iterations;
    measured_latency[expect_count] = 0;
    measured_iterations[expect_count] = 0;
    expect_count++;
  endfunction

  function automatic void stream_words(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      u_adc.append(first + i < word_count ? case_word[first + i][12:0] : 13'h0000);
    end
  endfunction

  // iterations that the model ran on a data block
  function automatic int case_run(input int data_block);
    return data_block < info_runs ? info_run[data_block] : case_iterations;
  endfunction

  // a block of the case up to the next sync, with the output it gives; its last sample is the 512th
  function automatic void stream_block(input int block);
    int first;
    first = u_adc.length;
    stream_words(block_start[block], block_start[block + 1] - block_start[block]);
    if (data_index[block] >= 0) begin
      expect_output(first + WORDS_PER_BLOCK - 1, data_index[block], case_run(data_index[block]));
    end
  endfunction

  // samples of the case from a word on, with adc_sync on the first word alone
  function automatic void stream_samples(input int first, input int samples);
    for (int i = 0; i < samples * WORDS_PER_FRAME; i++) begin
      u_adc.append({i == 0, first + i < word_count ? case_word[first + i][11:0] : 12'h000});
    end
  endfunction

  function automatic void stream_random_frames(input int frames, input bit first_sync);
    for (int i = 0; i < frames * WORDS_PER_FRAME; i++) begin
      u_adc.append({i == 0 && first_sync, 12'($urandom)});
    end
  endfunction

  // registers

  task automatic program_case();
    for (int i = 0; i < register_writes; i++) begin
      u_spi.write(case_register[2 * i][6:0], case_register[2 * i + 1][15:0]);
    end
  endtask

  task automatic expect_counters(input int blocks, input int overruns, input int sync_errors, input int timeouts,
                                 input string context_text);
    u_spi.expect_value(ADDR_BLOCKS, 16'(blocks), context_text);
    u_spi.expect_value(ADDR_OVERRUNS, 16'(overruns), context_text);
    u_spi.expect_value(ADDR_SYNC_ERRORS, 16'(sync_errors), context_text);
    u_spi.expect_value(ADDR_ADC_TIMEOUTS, 16'(timeouts), context_text);
  endtask

  // a write whose 24th rising spi_sclk edge comes exactly at last_rise_ns
  task automatic write_at(input logic [6:0] address, input logic [15:0] data, input real last_rise_ns);
    logic [15:0] ignored;
    real start_ns;
    string host_text;
    start_ns = last_rise_ns - SPI_PERIOD_NS / 2.0 - 23.0 * SPI_PERIOD_NS;
    if (u_spi.busy || now_ns() > start_ns) begin
      host_text = "past it";
      host_text = u_spi.busy ? "busy" : host_text;
      fail($sformatf("a write to %s cannot start at %0.3f ns, the host is %s at %0.3f ns", register_name(address),
                     start_ns, host_text, now_ns()));
      return;
    end
    wait_ns(start_ns - now_ns());
    u_spi.transfer(1'b0, address, data, 1'b1, ignored);
  endtask

  // counter clears

  // CLEAR lands in the core cycle of a counter's event (offset 0), one cycle before it (-1) or one after it (+1).
  // The event comes a recorded number of core clock edges after the capture of a reference adc word, and the
  // write frame's 24th rising spi_sclk edge is placed half a period after a core clock edge, spi_edges edges
  // before the edge that applies the write.
  task automatic clear_at_event(input logic [6:0] address, input int word, input int point, input int offset);
    string key;
    string text;
    int figures [$];
    longint half_ps;
    longint captured_ps;
    longint first;
    longint target;
    longint rise_ps;
    logic [15:0] value;
    string context_text;
    key = {run_key, ".", register_name(address)};
    context_text = offset < 0 ? "CLEAR one core cycle before" : (offset == 0 ? "CLEAR in the core cycle of"
                                                                                : "CLEAR one core cycle after");
    context_text = $sformatf("%s event %0d of %s", context_text, point, register_name(address));
    if (!clear_loaded && !clear_record) begin
      read_clear_edges();
    end
    wait_captured_exactly(word);
    half_ps = longint'(period_ns * 500.0);
    captured_ps = longint'(u_adc.capture_ns[word] * 1000.0);
    first = captured_ps < half_ps ? 0 : (captured_ps - half_ps) / (2 * half_ps) + 1;
    if (clear_record) begin
      rise_ps = ((longint'(now_ns() * 1000.0) + longint'((SPI_PERIOD_NS * 24.0 + 100.0) * 1000.0)) / (2 * half_ps) + 1)
                * 2 * half_ps;
    end else begin
      text = clear_line.exists(key) ? clear_line[key] : "";
      read_list(text, figures);
      if (point >= figures.size()) begin
        fail($sformatf("%s gives run %s no edge count for event %0d of %s", CLEAR_PATH, run_key, point,
                       register_name(address)));
        return;
      end
      target = first + figures[point] - 1 + offset;
      rise_ps = (target - clear_spi_edges + 1) * 2 * half_ps;
    end
    $display("clear point %s %0d: word %0d captured at %0.3f ns, 24th rising spi_sclk edge at %0.3f ns", key, point,
             word, u_adc.capture_ns[word], real'(rise_ps) / 1000.0);
    write_at(ADDR_CONTROL, CONTROL_RUN | CONTROL_CLEAR, real'(rise_ps) / 1000.0);
    u_spi.read(address, value);
    $display("%s: %s reads %0d", context_text, register_name(address), value);
    if (!clear_record && value !== (offset <= 0 ? 16'h0001 : 16'h0000)) begin
      fail($sformatf("%s: %s reads 0x%04h, expected 0x%04h", context_text, register_name(address), value,
                     offset <= 0 ? 16'h0001 : 16'h0000));
    end
  endtask

  // early syncs 20 frames apart
  task automatic clear_sync_errors();
    int sync_word [3];
    u_spi.write(ADDR_CONTROL, CONTROL_RUN);
    stream_random_frames(20, 1'b1);
    foreach (sync_word[i]) begin
      sync_word[i] = u_adc.length;
      stream_random_frames(20, 1'b1);
    end
    u_adc.start(1'b0);
    for (int offset = -1; offset <= 1; offset++) begin
      clear_at_event(ADDR_SYNC_ERRORS, sync_word[offset + 1] - 4 * WORDS_PER_FRAME, offset + 1, offset);
    end
  endtask

  // Blocks of 515 samples, each after and before a stopped adc clock. At a tolerance of 2 samples the last three
  // samples miss the boundary, so every block is unlinked and needs offset 515, one more than it holds.
  task automatic clear_adc_timeouts();
    u_spi.write(ADDR_SYNC_TOLERANCE, 16'h0002);
    u_spi.write(ADDR_CONTROL, CONTROL_RUN);
    u_adc.running = 1'b0;
    for (int offset = -1; offset <= 1; offset++) begin
      wait_adc_stopped();
      stream_random_frames(SAMPLES_PER_BLOCK, 1'b1);
      stream_random_frames(3, 1'b0);
      u_adc.start(1'b1);
      set_deadline(stream_ns() + BLOCK_CYCLES * period_ns);
      clear_at_event(ADDR_ADC_TIMEOUTS, u_adc.length - 1, offset + 1, offset);
    end
  endtask

  // Three more blocks at the case's iteration count, each taken with an overrun and sent. A linked block is
  // taken a few cycles after its last sample, so its overrun is timed from a word four frames earlier.
  task automatic clear_overruns_and_blocks();
    int last_word [3];
    foreach (last_word[i]) begin
      stream_samples(block_start[1], SAMPLES_PER_BLOCK);
      last_word[i] = u_adc.length - 1;
    end
    stream_samples(block_start[1], TAIL_FRAMES);
    u_adc.start(1'b1);
    set_deadline(stream_ns() + 2.0 * BLOCK_CYCLES * period_ns);
    for (int offset = -1; offset <= 1; offset++) begin
      clear_at_event(ADDR_OVERRUNS, last_word[offset + 1] - 4 * WORDS_PER_FRAME, offset + 1, offset);
      clear_at_event(ADDR_BLOCKS, last_word[offset + 1], offset + 1, offset);
    end
  endtask

  // Syncs 15 samples early, within a tolerance of 15, move each linked window 15 samples further from its
  // block start, so the third block of the stream and every block after it is clamped.
  task automatic clear_window_errors();
    int last_word [5];
    u_spi.write(ADDR_SYNC_TOLERANCE, 16'h000F);
    foreach (last_word[i]) begin
      last_word[i] = u_adc.length + WORDS_PER_BLOCK - 1;
      stream_samples(block_start[1], SAMPLES_PER_BLOCK - 15);
    end
    stream_samples(block_start[1], 40);
    u_adc.start(1'b1);
    set_deadline(stream_ns() + 2.0 * BLOCK_CYCLES * period_ns);
    for (int offset = -1; offset <= 1; offset++) begin
      clear_at_event(ADDR_WINDOW_ERRORS, last_word[offset + 3], offset + 1, offset);
    end
  endtask

  // resets

  task automatic settle();
    wait_ns(4.0 * ADC_PERIOD_NS);
  endtask

  // the resets fall after time 0, because a flop whose asynchronous reset never falls in simulation keeps its
  // random start value, and the tap's clear is released only by tck
  task automatic power_up();
    wait_ns(1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    wait_ns(POWER_UP_NS);
    trst_n = 1'b1;
    wait_ns(TCK_PERIOD_NS);
    rst_n = 1'b1;
    settle();
    x_check = 1'b1;
  endtask

  // The start of the run again, a whole number of core periods later, with the adc clock stopped and started
  // anew at that time as at time 0, so that every cycle count of the run's start holds again. The adc stream
  // and the receiver begin empty.
  task automatic power_up_again();
    longint period_ps;
    longint now_ps;
    wait (u_adc.next_word >= u_adc.length && u_adc.pins_word < 0);
    u_adc.running = 1'b0;
    wait_adc_stopped();
    u_adc.length = 0;
    u_adc.next_word = 0;
    u_adc.captured = 0;
    u_adc.streaming = 1'b0;
    u_adc.stop_at_end = 1'b0;
    u_adc.trailing_edges = 0;
    expect_count = 0;
    period_ps = longint'(period_ns * 1000.0);
    now_ps = longint'($realtime / 1.0ps);
    #((((now_ps + 1000000) / period_ps + 1) * period_ps - now_ps) * 1.0ps);
    u_adc.running = 1'b1;
    fork
      begin
        // after rst_n has cut any block under way
        wait_ns(2.0);
        u_output.blocks = 0;
        u_output.count = 0;
        u_output.in_block = 1'b0;
        u_output.cut = 0;
        u_output.cut_nibbles = 0;
      end
    join_none
    power_up();
  endtask

  // test access

  task automatic mbist_control(input bit invert, input bit run, input logic [1:0] previous, input string context_text);
    logic [63:0] captured;
    u_tap.instruction(TAP_MBIST_RUN);
    u_tap.shift_dr(64'({invert, run}), MBIST_RUN_LENGTH, captured);
    if (captured[1:0] !== previous) begin
      fail($sformatf("%s: MBIST_RUN captures invert %0d run %0d, expected %0d %0d", context_text, captured[1],
                     captured[0], previous[1], previous[0]));
    end
  endtask

  // MBIST_RUN, the current instruction, written with the run bit 1 and the invert bit 0. The scan waits in
  // Update-DR with tck low until the rising edge that leaves it, and so updates the register, comes at
  // update_ns.
  task automatic mbist_start_at(input real update_ns, output logic [1:0] captured);
    logic bit_out;
    u_tap.lock();
    u_tap.step(1'b1, 1'b0, bit_out);
    u_tap.step(1'b0, 1'b0, bit_out);
    u_tap.step(1'b0, 1'b0, bit_out);
    u_tap.step(1'b0, 1'b1, bit_out);
    captured[0] = bit_out;
    u_tap.step(1'b1, 1'b0, bit_out);
    captured[1] = bit_out;
    u_tap.step(1'b1, 1'b0, bit_out);
    if (now_ns() > update_ns - TCK_PERIOD_NS / 2.0) begin
      fail($sformatf("the update of MBIST_RUN cannot come at %0.3f ns, the scan reached Update-DR at %0.3f ns",
                     update_ns, now_ns()));
    end
    wait_ns(update_ns - TCK_PERIOD_NS / 2.0 - now_ns());
    u_tap.step(1'b0, 1'b0, bit_out);
    u_tap.busy = 1'b0;
  endtask

  task automatic mbist_status(output logic done, output logic [10:0] fail_bits);
    logic [63:0] value;
    u_tap.instruction(TAP_MBIST_STATUS);
    u_tap.shift_dr(64'h0, MBIST_STATUS_LENGTH, value);
    done = value[0];
    fail_bits = value[11:1];
  endtask

  // outputs

  function automatic void compare_nibbles(input int output_block, input int source, input int count);
    int differ;
    int first;
    logic [3:0] got;
    logic [3:0] expected;
    differ = 0;
    first = -1;
    for (int i = 0; i < count; i++) begin
      got = u_output.nibble[output_block * NIBBLES + i];
      expected = case_nibble[source * NIBBLES + i][3:0];
      if (got !== expected) begin
        differ++;
        if (first < 0) begin
          first = i;
        end
      end
    end
    if (differ > 0) begin
      fail($sformatf("output block %0d: %0d of %0d nibbles differ from data block %0d of %s, first nibble %0d is 0x%h, expected 0x%h",
                     output_block, differ, count, source, case_name, first,
                     u_output.nibble[output_block * NIBBLES + first], case_nibble[source * NIBBLES + first][3:0]));
    end
  endfunction

  // from the capture of the block's last sample to the out_clk edge that launches its first nibble
  function automatic void check_first_nibble(input int index);
    int latency;
    latency = int'((u_output.start_ns[index] - u_adc.capture_ns[expect_last_word[index]]) / period_ns);
    $display("output block %0d: first nibble %0d cycles after the last sample, launched at %0.3f ns", index, latency,
             u_output.start_ns[index]);
    if (latency_record || clear_record) begin
      return;
    end
    if (index >= latency_figures) begin
      fail($sformatf("output block %0d: %s gives run %s no latency for it", index, latency_path, run_key));
    end else if (latency != latency_figure[index]) begin
      fail($sformatf("output block %0d: first nibble launched %0d core cycles after the last sample, expected %0d",
                     index, latency, latency_figure[index]));
    end
  endfunction

  task automatic await_output(input int index);
    int last;
    real latency;
    logic [15:0] iterations;
    last = expect_last_word[index];
    while (u_output.blocks <= index) begin
      wait_cycles(64);
      if (u_adc.captured > last && now_ns() - u_adc.capture_ns[last] > OUTPUT_TIMEOUT_CYCLES * period_ns) begin
        fail($sformatf("no output for expected block %0d within %0d cycles of its last sample", index, OUTPUT_TIMEOUT_CYCLES));
        return;
      end
    end
    if (u_adc.captured <= last) begin
      fail($sformatf("output block %0d started at %0.1f ns, before the last sample of the block it stands for", index,
                     u_output.start_ns[index]));
      return;
    end
    check_first_nibble(index);
    u_spi.read(ADDR_LAST_ITER, iterations);

    latency = (u_output.end_ns[index] - u_adc.capture_ns[last]) / period_ns;
    measured_latency[index] = int'(latency);
    measured_iterations[index] = iterations;
    $display("output block %0d: latency %0d cycles, %0d iterations, start %0.1f ns", index, measured_latency[index],
             iterations, u_output.start_ns[index]);
    if (measured_latency[index] > LATENCY_LIMIT_CYCLES) begin
      fail($sformatf("output block %0d: latency %0d cycles, over the limit of %0d", index, measured_latency[index],
                     LATENCY_LIMIT_CYCLES));
    end
    compare_nibbles(index, expect_source[index], NIBBLES);
    if (iterations != expect_iterations[index]) begin
      fail($sformatf("output block %0d: LAST_ITER reads %0d, expected %0d", index, iterations, expect_iterations[index]));
    end
  endtask

  task automatic await_outputs();
    for (int i = 0; i < expect_count; i++) begin
      await_output(i);
    end
  endtask

  task automatic expect_no_more_output(input int wait_count, input string context_text);
    wait_cycles(wait_count);
    if (u_output.blocks != expect_count || u_output.in_block) begin
      fail($sformatf("%s: %0d output blocks, expected %0d", context_text, u_output.blocks + u_output.in_block, expect_count));
    end
  endtask

  // checks of the status register during a decode
  task automatic probe_status();
    logic [15:0] status;
    wait_captured(expect_last_word[0]);
    u_spi.read(ADDR_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS reads 0x%04h after the training block, expected the channel estimate valid", status));
    end
    wait_cycles(3000);
    u_spi.read(ADDR_STATUS, status);
    if (status !== (STATUS_BUSY | STATUS_CHANNEL_VALID)) begin
      fail($sformatf("STATUS reads 0x%04h while a data block is decoded, expected 0x%04h", status,
                     STATUS_BUSY | STATUS_CHANNEL_VALID));
    end
  endtask

  // each write of the case in an ordinary frame, right after the last nibble of its output block
  task automatic case_writes();
    logic [15:0] value [128];
    logic [6:0] address;
    for (int i = 0; i < 128; i++) begin
      value[i] = register_listed(7'(i)) ? register_reset(7'(i)) : 16'h0000;
    end
    for (int i = 0; i < register_writes; i++) begin
      address = case_register[2 * i][6:0];
      value[address] = case_register[2 * i + 1][15:0] & register_writable(address);
    end
    value[ADDR_CONTROL] = CONTROL_RUN;
    foreach (spi_write_block[i]) begin
      address = spi_write_address[i];
      wait (u_output.blocks >= spi_write_block[i]);
      if (register_writable(address) != 16'h0000) begin
        u_spi.write_expect(address, spi_write_data[i], value[address],
                           $sformatf("write after output block %0d", spi_write_block[i]));
        value[address] = spi_write_data[i] & register_writable(address);
      end else begin
        u_spi.write(address, spi_write_data[i]);
      end
      $display("%s written with 0x%04h after output block %0d", register_name(address), spi_write_data[i],
               spi_write_block[i]);
    end
  endtask

  // A phase case starts the loop nearer pi than 0 at the reset loop gains, and its out.mem must hold the
  // transmitted bits, so the run fails on a case that no longer tests the pull-in.
  task automatic expect_phase_case();
    if (info_bit_errors != 0) begin
      fail($sformatf("vectors of %s: info.txt gives transmitted_bit_errors=%0d, the run needs 0", case_name,
                     info_bit_errors));
    end
    if (info_carrier_phase < HALF_PI && info_carrier_phase > -HALF_PI) begin
      fail($sformatf("vectors of %s: info.txt gives carrier_phase_rad=%0.3f, nearer 0 than pi", case_name,
                     info_carrier_phase));
    end
    u_spi.expect_value(ADDR_PLL_GAINS, register_reset(ADDR_PLL_GAINS), $sformatf("PLL_GAINS in %s", case_name));
  endtask

  // A first-order case runs the loop without its integrator against a carrier offset, so the proportional term
  // alone carries the offset, and its out.mem must hold the transmitted bits.
  task automatic expect_first_order_case();
    logic [15:0] gains;
    if (info_bit_errors != 0) begin
      fail($sformatf("vectors of %s: info.txt gives transmitted_bit_errors=%0d, the run needs 0", case_name,
                     info_bit_errors));
    end
    if (info_carrier_offset_hz < FIRST_ORDER_OFFSET_HZ && info_carrier_offset_hz > -FIRST_ORDER_OFFSET_HZ) begin
      fail($sformatf("vectors of %s: info.txt gives carrier_offset_hz=%0.1f, the run needs %0.0f or more in magnitude",
                     case_name, info_carrier_offset_hz, FIRST_ORDER_OFFSET_HZ));
    end
    u_spi.read(ADDR_PLL_GAINS, gains);
    if (gains[7:4] !== KI_OFF) begin
      fail($sformatf("PLL_GAINS in %s: reads 0x%04h, KI %0d, the run needs KI %0d", case_name, gains, gains[7:4],
                     KI_OFF));
    end
  endtask

  // tests

  task automatic test_decode(input string name);
    int fewest;
    int largest;
    load_case(name);

    // the adc sends words before the first sync, which form no block
    u_adc.random_idle = 1'b1;
    program_case();
    if (test == "phase") begin
      expect_phase_case();
    end else if (test == "first_order") begin
      expect_first_order_case();
    end
    u_spi.write(ADDR_CONTROL, CONTROL_RUN);
    for (int block = 0; block < block_count; block++) begin
      stream_block(block);
    end
    stream_words(block_start[block_count], tail_words);

    // three frames of random words ahead of the first sync, which must form no block
    u_adc.running = 1'b1;
    repeat (24) @(posedge adc_clk);
    u_adc.start(1'b1);
    u_adc.random_idle = 1'b0;
    set_deadline(stream_ns() + 3.0 * BLOCK_CYCLES * period_ns);
    fork
      probe_status();
      case_writes();
    join_none
    await_outputs();
    wait_adc_stopped();
    expect_no_more_output(2000, "after the last block");
    expect_counters(info_expect_blocks >= 0 ? info_expect_blocks : data_count,
                    info_expect_overruns >= 0 ? info_expect_overruns : 0,
                    info_expect_sync_errors >= 0 ? info_expect_sync_errors : 0,
                    info_expect_timeouts >= 0 ? info_expect_timeouts : (tail_words > 0 ? 0 : 1), "after the last block");
    if (info_expect_window_errors >= 0) begin
      u_spi.expect_value(ADDR_WINDOW_ERRORS, 16'(info_expect_window_errors), "after the last block");
    end
    u_spi.expect_value(ADDR_STATUS, STATUS_CHANNEL_VALID, "after the last block");
    u_spi.expect_value(ADDR_LAST_ITER, 16'(info_expect_last_iter >= 0 ? info_expect_last_iter
                                                                        : measured_iterations[expect_count - 1]),
                       "after the last block");

    fewest = 15;
    largest = 0;
    for (int i = 0; i < expect_count; i++) begin
      fewest = measured_iterations[i] < fewest ? measured_iterations[i] : fewest;
      largest = measured_latency[i] > largest ? measured_latency[i] : largest;
    end
    $display("fewest iterations %0d, largest latency %0d cycles", fewest, largest);
    if (test == "overiterate") begin
      clear_overruns_and_blocks();
    end else if (test == "drift") begin
      clear_window_errors();
    end
  endtask

  // cases decoded in turn, each from a start of its own, with the latencies under the case's name
  task automatic test_cases();
    string list;
    string names [$];
    int first;
    if (!$value$plusargs("cases=%s", list)) begin
      fail($sformatf("run %s names no cases (+cases=NAME,NAME)", test));
      return;
    end
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) begin
          names.push_back(list.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        power_up_again();
      end
      run_key = names[i];
      test_decode(names[i]);
    end
  endtask

  // BIST start against the take of a data block

  // Each pass starts from power-up a whole number of core periods after the one before, so the capture of a
  // word and the take of the block keep one phase against clk in every pass. The update of MBIST_RUN is placed
  // a number of core periods (the offset) after the first falling edge of clk at or after the capture of the
  // data block's last word, the last word of its 512th sample.
  localparam int TAKE_FIRST_OFFSET = 13;
  localparam int TAKE_OFFSETS = 8;
  localparam int TAKE_BUSY_OFFSET = 3000;
  localparam real TAKE_STATUS_NS = 5000.0;

  // from the capture of the data block's last word to nibble 0, in the pass that sets the normal time
  real take_latency_ns = -1.0;

  // A pass from reset: the training block and the first data block of workload, with ITERATIONS 5 and
  // TRAIN_PERIOD 1, and the run bit raised at the offset. The first pass, whose start meets a busy
  // sequencer, gives the normal time of the block.
  task automatic take_pass(input int offset, output bit ran);
    int last;
    int reference;
    real last_ns;
    real update_ns;
    longint period_ps;
    longint last_ps;
    logic [1:0] captured;
    logic [15:0] status;
    logic [15:0] iterations;
    logic done;
    logic [10:0] fail_bits;
    bit normal;
    string context_text;
    string block_text;
    string bist_text;
    string sequencer_text;
    context_text = $sformatf("MBIST_RUN updated at offset %0d", offset);
    ran = 1'b0;

    power_up_again();
    program_case();
    u_spi.write(ADDR_ITERATIONS, 16'h0005);
    u_spi.write(ADDR_TRAIN_PERIOD, 16'h0001);
    u_spi.write(ADDR_CONTROL, CONTROL_RUN);
    mbist_control(1'b0, 1'b0, 2'b00, context_text);
    stream_block(0);
    stream_block(1);
    stream_words(block_start[2], TAIL_FRAMES * WORDS_PER_FRAME);
    u_adc.start(1'b1);
    set_deadline(stream_ns() + 2.0 * BLOCK_CYCLES * period_ns);
    last = expect_last_word[0];

    // the capture of the last word is known ahead from the adc clock
    reference = last - 16 * WORDS_PER_FRAME;
    wait_captured_exactly(reference);
    last_ns = u_adc.capture_ns[reference] + (last - reference) * ADC_PERIOD_NS;
    period_ps = longint'(period_ns * 1000.0);
    last_ps = longint'(last_ns * 1000.0);
    update_ns = real'(((last_ps + period_ps - 1) / period_ps + offset) * period_ps) / 1000.0;
    wait_ns(update_ns - 1000.0 - now_ns());
    fork
      mbist_start_at(update_ns, captured);
      begin
        wait_ns(update_ns + TAKE_STATUS_NS - now_ns());
        u_spi.read(ADDR_STATUS, status);
      end
    join
    if (captured !== 2'b00) begin
      fail($sformatf("%s: MBIST_RUN captures 0x%h, expected 0", context_text, captured));
    end
    if (u_adc.capture_ns[last] - last_ns > 0.001 || u_adc.capture_ns[last] - last_ns < -0.001) begin
      fail($sformatf("%s: the last word was captured at %0.3f ns, expected %0.3f ns", context_text,
                     u_adc.capture_ns[last], last_ns));
    end

    // the block has left at its normal time by then
    if (take_latency_ns < 0.0) begin
      while (u_output.blocks == 0 && now_ns() < last_ns + OUTPUT_TIMEOUT_CYCLES * period_ns) begin
        wait_cycles(64);
      end
      if (u_output.blocks == 0) begin
        fail($sformatf("%s: no output within %0d cycles of the last sample", context_text, OUTPUT_TIMEOUT_CYCLES));
        return;
      end
      take_latency_ns = u_output.start_ns[0] - last_ns;
      $display("normal time of the data block: first nibble %0.1f core periods after the last sample",
               take_latency_ns / period_ns);
    end else begin
      wait_ns(last_ns + take_latency_ns + (NIBBLES * OUT_CLOCK_DIVIDE + 16) * period_ns - now_ns());
    end
    normal = (u_output.blocks > 0 || u_output.in_block)
             && u_output.start_ns[0] - last_ns - take_latency_ns < 0.25 * period_ns
             && u_output.start_ns[0] - last_ns - take_latency_ns > -0.25 * period_ns;
    mbist_status(done, fail_bits);
    ran = done === 1'b1;
    block_text = "not sent";
    if (u_output.blocks > 0 || u_output.in_block) begin
      block_text = $sformatf("out %0.1f core periods after the last sample", (u_output.start_ns[0] - last_ns) / period_ns);
    end
    block_text = normal ? "at its normal time" : block_text;
    bist_text = "not started";
    bist_text = ran ? "ran" : bist_text;
    sequencer_text = "idle";
    sequencer_text = status[0] ? "busy" : sequencer_text;
    $display("%s: last word captured at %0.3f ns, update at %0.3f ns, BIST %s, sequencer %s %0.0f ns after the update, block %s",
             context_text, last_ns, update_ns, bist_text, sequencer_text, TAKE_STATUS_NS, block_text);

    // exactly one of the two starts
    if (ran && normal) begin
      fail($sformatf("%s: the BIST ran and the block left at its normal time as well", context_text));
    end else if (ran && status[0]) begin
      fail($sformatf("%s: the BIST ran while the sequencer was busy", context_text));
    end else if (ran && fail_bits !== 11'h000) begin
      fail($sformatf("%s: the BIST ran with fail bits 0x%03h", context_text, fail_bits));
    end else if (!ran && !normal) begin
      fail($sformatf("%s: the start was ignored and the block did not leave at its normal time", context_text));
    end else if (!ran) begin
      if (done !== 1'b0 || fail_bits !== 11'h000) begin
        fail($sformatf("%s: MBIST status done %0d fail 0x%03h, expected idle", context_text, done, fail_bits));
      end
      while (u_output.blocks == 0) begin
        wait_cycles(64);
      end
      compare_nibbles(0, expect_source[0], NIBBLES);
      u_spi.read(ADDR_LAST_ITER, iterations);
      if (iterations != expect_iterations[0]) begin
        fail($sformatf("%s: LAST_ITER reads %0d, expected %0d", context_text, iterations, expect_iterations[0]));
      end
    end
  endtask

  task automatic test_bist_take();
    bit ran [TAKE_OFFSETS];
    bit busy_ran;
    int ignored_from;
    string first_text;
    string last_text;

    // the normal time of the block comes from the run itself, since its adc clock is not that of the figures
    latency_needed = 1'b0;
    load_case("workload");
    require_blocks(2);
    take_pass(TAKE_BUSY_OFFSET, busy_ran);
    if (busy_ran) begin
      fail("a BIST start while the data block was decoded ran");
    end

    // consecutive offsets across the take, each pass judged on its own
    ignored_from = -1;
    for (int i = 0; i < TAKE_OFFSETS; i++) begin
      take_pass(TAKE_FIRST_OFFSET + i, ran[i]);
      if (ran[i] && ignored_from >= 0) begin
        fail($sformatf("the BIST ran at offset %0d after a start at offset %0d was ignored", TAKE_FIRST_OFFSET + i,
                       ignored_from));
      end else if (!ran[i] && ignored_from < 0) begin
        ignored_from = TAKE_FIRST_OFFSET + i;
      end
    end
    if (!ran[0] || ignored_from < 0) begin
      first_text = "did not run";
      first_text = ran[0] ? "ran" : first_text;
      last_text = "did not run";
      last_text = ran[TAKE_OFFSETS - 1] ? "ran" : last_text;
      fail($sformatf("offsets %0d to %0d do not hold the take: the BIST %s at the first and %s at the last",
                     TAKE_FIRST_OFFSET, TAKE_FIRST_OFFSET + TAKE_OFFSETS - 1, first_text, last_text));
    end else begin
      $display("BIST starts ignored from offset %0d on", ignored_from);
    end
  endtask

  // watchdog

  initial begin
    forever begin
      wait_ns(10000.0);
      if (deadline_ns > 0.0 && now_ns() > deadline_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test, now_ns()));
      end
    end
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = CLOCK_PERIOD_NS;
      end
    end
    u_output.period_ns = period_ns;
    void'($value$plusargs("test=%s", test));
    run_key = test;
    latency_record = $test$plusargs("latency_record");
    clear_record = $test$plusargs("clear_record");
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      deadline_ns = watchdog_ns;
    end else begin
      deadline_ns = 3000000.0;
    end
    fork
      forever begin
        #(period_ns / 2.0 * 1.0ns);
        clk = ~clk;
      end
    join_none

    power_up();
    if (test == "sync_errors") begin
      clear_sync_errors();
    end else if (test == "adc_timeouts") begin
      clear_adc_timeouts();
    end else if (test == "overiterate") begin
      test_decode(test);
    end else if (test == "drift" || test == "noisy" || test == "phase" || test == "first_order"
               || test == "train_period" || test == "zero_taps") begin
      test_cases();
    end else if (test == "bist_take") begin
      test_bist_take();
    end else begin
      fail($sformatf("unknown test '%s'", test));
    end

    // the last clear point's event may come after its read
    if (clear_record) begin
      set_deadline(2.0 * BLOCK_CYCLES * period_ns);
      wait_cycles(BLOCK_CYCLES);
    end
    $display("FIGURE cycles %0d", cycles);
    if (!failed && latency_record) begin
      $display("BENCH RECORD: latencies printed, not checked");
    end else if (!failed && clear_record) begin
      $display("BENCH RECORD: clear points printed, not checked");
    end else if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

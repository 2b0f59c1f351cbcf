package sram_bench_pkg;

  localparam int MOST_MACROS = 64;
  localparam int MOST_FAULTS = 8;

  typedef enum int {
    FAULT_STUCK,
    FAULT_COUPLING
  } fault_kind_t;

  // faults
  bit plan_read = 1'b0;
  string plan_text = "";
  string plan_error = "";
  int fault_count = 0;
  fault_kind_t fault_kind [MOST_FAULTS];
  int fault_engine [MOST_FAULTS];
  string fault_macro [MOST_FAULTS];
  int fault_address [MOST_FAULTS];
  int fault_bit [MOST_FAULTS];
  int fault_value [MOST_FAULTS];
  int fault_aggressor_address [MOST_FAULTS];
  int fault_aggressor_bit [MOST_FAULTS];
  bit fault_rise [MOST_FAULTS];
  int fault_hosts [MOST_FAULTS];
  int fault_acts [MOST_FAULTS];

  // coupling values other than 0 and 1
  localparam int VALUE_FLIP = 2;

  // macro models
  int macro_count = 0;
  string macro_path [MOST_MACROS];
  int macro_engine [MOST_MACROS];
  string macro_name [MOST_MACROS];
  int march_passes [MOST_MACROS];
  int march_cuts [MOST_MACROS];
  int march_accesses [MOST_MACROS];
  int march_wrong_reads [MOST_MACROS];
  string march_error [MOST_MACROS];
  // The testbench sets this once its first reset holds the BIST sequencers idle; BIST port accesses before
  // then come from the design's start state and are not judged.
  bit watch_armed = 1'b0;
  logic [63:0] march_background [MOST_MACROS];

  function automatic bit is_number(string text);
    if (text.len() == 0)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int split(string text, byte separator, ref string parts [16]);
    int count = 0;
    int from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        if (count < 16)
          parts[count] = text.substr(from, i - 1);
        count += 1;
        from = i + 1;
      end
    return count;
  endfunction

  // <engine>.<macro instance>, as u_node_bank0 to u_node_bank2, u_run_ram, u_line_ram
  function automatic bit read_instance(string text, output int engine, output string name);
    string parts [16];
    engine = 0;
    name = "";
    if (split(text, ".", parts) != 2 || !is_number(parts[0]) || parts[1].len() == 0)
      return 1'b0;
    engine = parts[0].atoi();
    name = parts[1];
    return 1'b1;
  endfunction

  function automatic bit read_fault(string text, int f);
    string parts [16];
    int count;
    count = split(text, ":", parts);
    fault_hosts[f] = 0;
    fault_acts[f] = 0;
    fault_aggressor_address[f] = 0;
    fault_aggressor_bit[f] = 0;
    fault_rise[f] = 1'b0;
    if (count == 5 && parts[0] == "stuck") begin
      fault_kind[f] = FAULT_STUCK;
      if (!read_instance(parts[1], fault_engine[f], fault_macro[f])
          || !is_number(parts[2]) || !is_number(parts[3]) || !(parts[4] == "0" || parts[4] == "1"))
        return 1'b0;
      fault_address[f] = parts[2].atoi();
      fault_bit[f] = parts[3].atoi();
      fault_value[f] = parts[4].atoi();
      return 1'b1;
    end
    if (count == 8 && parts[0] == "coupling") begin
      fault_kind[f] = FAULT_COUPLING;
      if (!read_instance(parts[1], fault_engine[f], fault_macro[f])
          || !is_number(parts[2]) || !is_number(parts[3]) || !(parts[4] == "rise" || parts[4] == "fall")
          || !is_number(parts[5]) || !is_number(parts[6])
          || !(parts[7] == "0" || parts[7] == "1" || parts[7] == "flip"))
        return 1'b0;
      fault_aggressor_address[f] = parts[2].atoi();
      fault_aggressor_bit[f] = parts[3].atoi();
      fault_rise[f] = parts[4] == "rise";
      fault_address[f] = parts[5].atoi();
      fault_bit[f] = parts[6].atoi();
      fault_value[f] = parts[7] == "flip" ? VALUE_FLIP : parts[7].atoi();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // +sram_fault=FAULT[,FAULT...], read once by whichever side asks first
  //   stuck:<instance>:<address>:<bit>:<0|1>
  //   coupling:<instance>:<aggressor address>:<aggressor bit>:<rise|fall>:<victim address>:<victim bit>:<0|1|flip>
  function automatic void read_plan();
    string parts [16];
    int count;
    if (plan_read)
      return;
    plan_read = 1'b1;
    if (!$value$plusargs("sram_fault=%s", plan_text))
      return;
    count = split(plan_text, ",", parts);
    if (count > MOST_FAULTS || count > 16) begin
      plan_error = $sformatf("+sram_fault gives %0d faults, at most %0d", count, MOST_FAULTS);
      return;
    end
    for (int f = 0; f < count; f++)
      if (!read_fault(parts[f], f)) begin
        plan_error = $sformatf("+sram_fault: cannot read \"%s\"", parts[f]);
        return;
      end
    fault_count = count;
  endfunction

  function automatic string fault_text(int f);
    if (fault_kind[f] == FAULT_STUCK)
      return $sformatf("engine %0d %s word %0d bit %0d stuck at %0d", fault_engine[f], fault_macro[f],
                       fault_address[f], fault_bit[f], fault_value[f]);
    return $sformatf("engine %0d %s word %0d bit %0d %s sets word %0d bit %0d to %s", fault_engine[f], fault_macro[f],
                     fault_aggressor_address[f], fault_aggressor_bit[f], fault_rise[f] ? "rising" : "falling",
                     fault_address[f], fault_bit[f], fault_value[f] == VALUE_FLIP ? "its inverse" : $sformatf("%0d", fault_value[f]));
  endfunction

  // A model finds its engine and its name in its own path. Netlists escape the flattened
  // names, and Verilator spells brackets out, so both are undone first.
  function automatic string plain_path(string path);
    string text = "";
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) != "\\" && path.getc(i) != " ")
        text = {text, path.substr(i, i)};
    for (int i = 0; i + 7 <= text.len(); i++)
      if (text.substr(i, i + 6) == "__BRA__")
        text = {text.substr(0, i - 1), "[", text.substr(i + 7, text.len() - 1)};
      else if (text.substr(i, i + 6) == "__KET__")
        text = {text.substr(0, i - 1), "]", text.substr(i + 7, text.len() - 1)};
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == "/")
        text = {text.substr(0, i - 1), ".", text.substr(i + 1, text.len() - 1)};
    return text;
  endfunction

  function automatic int add_macro(string path);
    string text;
    string parts [16];
    int count;
    int m;
    int at;
    text = plain_path(path);
    m = macro_count;
    if (m >= MOST_MACROS)
      return -1;
    macro_count += 1;
    macro_path[m] = text;
    macro_engine[m] = -1;
    macro_name[m] = "";
    march_passes[m] = 0;
    march_cuts[m] = 0;
    march_accesses[m] = 0;
    march_wrong_reads[m] = 0;
    march_error[m] = "";
    march_background[m] = 'x;

    // the wrapper instance stands above the macro instance
    count = split(text, ".", parts);
    if (count >= 2 && count <= 16)
      macro_name[m] = parts[count - 2];
    for (int i = 0; i + 9 <= text.len(); i++)
      if (text.substr(i, i + 8) == "g_engine[") begin
        at = i + 9;
        macro_engine[m] = 0;
        while (at < text.len() && text.getc(at) >= "0" && text.getc(at) <= "9") begin
          macro_engine[m] = macro_engine[m] * 10 + int'(text.getc(at) - "0");
          at += 1;
        end
        break;
      end
    return m;
  endfunction

  function automatic bit hosts_fault(int m, int f);
    return m >= 0 && macro_engine[m] == fault_engine[f] && macro_name[m] == fault_macro[f];
  endfunction

  function automatic int find_macro(int engine, string name);
    for (int m = 0; m < macro_count; m++)
      if (macro_engine[m] == engine && macro_name[m] == name)
        return m;
    return -1;
  endfunction

  // March C-: {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}
  localparam int MARCH_ELEMENTS = 6;
  localparam int march_length [MARCH_ELEMENTS] = '{1, 2, 2, 2, 2, 1};
  localparam int march_direction [MARCH_ELEMENTS] = '{0, 1, 1, -1, -1, 0};
  localparam bit march_write [MARCH_ELEMENTS][2] = '{'{1, 0}, '{0, 1}, '{0, 1}, '{0, 1}, '{0, 1}, '{0, 0}};
  localparam bit march_value [MARCH_ELEMENTS][2] = '{'{0, 0}, '{0, 1}, '{1, 0}, '{0, 1}, '{1, 0}, '{0, 0}};

  function automatic string march_operation(int element, int operation);
    return $sformatf("%s%0d", march_write[element][operation] ? "w" : "r", march_value[element][operation]);
  endfunction

  // Follows one macro's BIST port access by access. Any background is taken, as long as
  // every w1 writes the inverse of what the first w0 wrote, and each read must return the
  // value that its element expects.
  class march_watch;
    int macro;
    int width;
    int words;
    int element;
    int step;
    int operation;
    int direction;
    bit background_known;
    logic [63:0] background;
    logic [63:0] mask;
    bit read_due;
    logic [63:0] read_expected;
    bit failed;

    function new(int macro_index, int data_bits, int word_count);
      macro = macro_index;
      width = data_bits;
      words = word_count;
      mask = width >= 64 ? '1 : (64'd1 << width) - 64'd1;
      restart();
    endfunction

    function void restart();
      element = 0;
      step = 0;
      operation = 0;
      direction = 0;
      background_known = 1'b0;
      read_due = 1'b0;
      failed = 1'b0;
    endfunction

    function void error(string text);
      if (macro >= 0 && march_error[macro] == "")
        march_error[macro] = text;
      failed = 1'b1;
    endfunction

    function void access(bit write, logic [7:0] address, logic [63:0] data);
      int expected;
      logic [63:0] wanted;
      if (macro < 0 || failed)
        return;
      march_accesses[macro] += 1;
      if ($isunknown(address) || $isunknown(write)) begin
        error($sformatf("element %0d: unknown address or operation", element));
        return;
      end
      if (element >= MARCH_ELEMENTS) begin
        error($sformatf("%s at word %0d after the last element", write ? "write" : "read", address));
        return;
      end
      if (step == 0 && operation == 0 && march_direction[element] == 0)
        direction = int'(address) == words - 1 ? -1 : 1;
      else if (step == 0 && operation == 0)
        direction = march_direction[element];
      expected = direction > 0 ? step : words - 1 - step;
      if (write != march_write[element][operation] || int'(address) != expected) begin
        error($sformatf("element %0d: %s at word %0d where %s at word %0d comes", element,
                        write ? "write" : "read", address, march_operation(element, operation), expected));
        return;
      end
      wanted = march_value[element][operation] ? ~background & mask : background;
      if (write) begin
        if (!background_known) begin
          background = data & mask;
          background_known = 1'b1;
          march_background[macro] = background;
          wanted = background;
        end
        if ((data & mask) !== wanted) begin
          error($sformatf("element %0d: w%0d at word %0d writes %h, the background is %h", element,
                          march_value[element][operation], address, data & mask, background));
          return;
        end
      end else begin
        read_due = 1'b1;
        read_expected = wanted;
      end
      operation += 1;
      if (operation == march_length[element]) begin
        operation = 0;
        step += 1;
        if (step == words) begin
          step = 0;
          element += 1;
          if (element == MARCH_ELEMENTS)
            march_passes[macro] += 1;
        end
      end
    endfunction

    // read data, on the falling edge after the read
    function void read_back(logic [63:0] data);
      if (!read_due)
        return;
      read_due = 1'b0;
      if ((data & mask) !== read_expected)
        march_wrong_reads[macro] += 1;
    endfunction

    // BIST enable fell
    function void stop();
      if (macro >= 0 && !failed && (element > 0 || step > 0 || operation > 0) && element < MARCH_ELEMENTS)
        march_cuts[macro] += 1;
      restart();
    endfunction
  endclass

endpackage

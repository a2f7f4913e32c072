`timescale 1ns / 1ps

module rib_transform_tb;

  localparam int LATENCY = 4;
  localparam int RANDOM_ITEMS = 4000;
  localparam int ERROR_LIMIT = 40;
  localparam int WATCHDOG_NS = 40000;
  localparam int OUTPUT_BITS = 3 + 3 * 18;

  // Q2.14 coefficients, so 1.0 is 16384
  localparam int ONE = 16384;
  localparam int HALF = 8192;
  localparam int MOST = 32767;

  localparam int VALUE_LOW = -131072;
  localparam int VALUE_HIGH = 131071;
  localparam int BODY_X = 250;
  localparam int BODY_Y = 100;

  // transforms of the directed steps, and a yaw of 90 degrees in the random ones
  localparam int IDENTITY = 0;
  localparam int TRANSLATED = 1;
  localparam int YAW = 2;
  localparam int HALVING = 3;
  localparam int HIGHEST = 4;
  localparam int ABOVE_HIGHEST = 5;
  localparam int LOWEST = 6;
  localparam int BELOW_LOWEST = 7;
  localparam int Z_ONLY = 8;
  localparam int SHIFTED = 9;
  localparam int TRANSFORMS = 10;

  // what a marker follows, and where a point lies
  localparam int AFTER_NONE = 0;
  localparam int AFTER_BODY = 1;
  localparam int AFTER_SATURATED = 2;
  localparam int AFTER_OTHER = 3;
  localparam int PLACE_OUTSIDE = 0;
  localparam int PLACE_BODY = 1;
  localparam int PLACE_SATURATED = 2;

  typedef struct {
    logic                  valid;
    logic                  marker;
    logic                  drop;
    logic [2:0][15:0]      point;
    logic [2:0][2:0][15:0] rotation;
    logic [2:0][15:0]      translation;
    logic                  expect_drop;
    logic [2:0][17:0]      expect_point;
    int                    place;
    int                    after;
    int                    number;
    string                 label;
    logic                  hold;
    int                    stall_percent;
  } item_t;

  logic                  clk;
  logic                  rst_n = 1'b0;
  logic                  advance = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_marker = 1'b0;
  logic                  in_drop = 1'b0;
  logic [2:0][15:0]      in_point = '0;
  logic [2:0][2:0][15:0] rotation = '0;
  logic [2:0][15:0]      translation = '0;
  wire                   out_valid;
  wire                   out_marker;
  wire                   out_drop;
  wire  [2:0][17:0]      out_point;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  rib_transform dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (1'b0),
    .advance      (advance),
    .in_valid     (in_valid),
    .in_marker    (in_marker),
    .in_drop      (in_drop),
    .in_point     (in_point),
    .rotation     (rotation),
    .translation  (translation),
    .out_valid    (out_valid),
    .out_marker   (out_marker),
    .out_drop     (out_drop),
    .out_point    (out_point)
  );

  // bench state
  item_t pipeline [LATENCY];
  logic [2:0][2:0][15:0] rotations [TRANSFORMS];
  logic [2:0][15:0] translations [TRANSFORMS];
  item_t script [$];
  logic [2:0][2:0][15:0] active_rotation = '0;
  logic [2:0][15:0] active_translation = '0;
  int last_loaded = AFTER_NONE;
  int stall_percent = 0;
  logic wide_points = 1'b0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int held_cycles = 0;
  int compared_points = 0;
  int body_drops = 0;
  int saturated_drops = 0;
  int input_drops = 0;
  int stated_drops = 0;
  int stated_kept = 0;
  int markers_after [4] = '{0, 0, 0, 0};
  int wide_values = 0;
  logic [OUTPUT_BITS-1:0] held_outputs = '0;

  function automatic int signed_word(logic [15:0] word);
    logic signed [15:0] value;
    value = word;
    return int'(value);
  endfunction

  // a bench value too wide for its port is counted and reported at the end
  function automatic logic [15:0] word(int value);
    if (value < -32768 || value > 65535)
      wide_values++;
    return 16'(value);
  endfunction

  function automatic int signed_value(logic [17:0] value);
    logic signed [17:0] signed_bits;
    signed_bits = value;
    return int'(signed_bits);
  endfunction

  function automatic string point_text(logic [2:0][15:0] point);
    return $sformatf("(%0d, %0d, %0d)", signed_word(point[0]), signed_word(point[1]), signed_word(point[2]));
  endfunction

  function automatic string value_text(logic [2:0][17:0] point);
    return $sformatf("(%0d, %0d, %0d)", signed_value(point[0]), signed_value(point[1]), signed_value(point[2]));
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      $display("UNIT FAIL");
      $fatal(1);
    end
  endfunction

  // the interface specification's point arithmetic and body cut
  function automatic void arithmetic(inout item_t item);
    longint value [3];
    longint low;
    longint high;
    logic saturated;
    logic inside_body;

    saturated = 1'b0;
    for (int row = 0; row < 3; row++) begin
      longint sum;
      sum = 0;
      for (int column = 0; column < 3; column++)
        sum += longint'(signed_word(item.rotation[row][column])) * longint'(signed_word(item.point[column]));
      value[row] = ((sum + 8192) >>> 14) + longint'(signed_word(item.translation[row]));
      if (value[row] < longint'(VALUE_LOW) || value[row] > longint'(VALUE_HIGH))
        saturated = 1'b1;
      item.expect_point[row] = 18'(value[row]);
    end
    low = -longint'(BODY_X);
    high = longint'(BODY_X);
    inside_body = value[0] >= low && value[0] <= high;
    low = -longint'(BODY_Y);
    high = longint'(BODY_Y);
    inside_body &= value[1] >= low && value[1] <= high;

    item.place = saturated ? PLACE_SATURATED : inside_body ? PLACE_BODY : PLACE_OUTSIDE;
    item.expect_drop = item.drop | saturated | inside_body;
  endfunction

  // transforms
  function automatic void use_transform(logic [2:0][2:0][15:0] rotation_value, int tx, int ty, int tz);
    active_rotation = rotation_value;
    active_translation = {word(tz), word(ty), word(tx)};
  endfunction

  function automatic logic [2:0][2:0][15:0] matrix(int r00, int r01, int r02, int r10, int r11, int r12, int r20,
                                                   int r21, int r22);
    return {{word(r22), word(r21), word(r20)}, {word(r12), word(r11), word(r10)}, {word(r02), word(r01), word(r00)}};
  endfunction

  // one cycle: inputs change and outputs are sampled at the falling edge
  task automatic clock(logic advance_value, item_t item);
    logic [OUTPUT_BITS-1:0] outputs;

    advance = advance_value;
    in_valid = item.valid;
    in_marker = item.marker;
    in_drop = item.drop;
    in_point = item.point;
    rotation = item.rotation;
    translation = item.translation;
    @(negedge clk);

    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++)
        pipeline[stage].valid = 1'b0;
    end else if (advance_value) begin
      for (int stage = LATENCY - 1; stage > 0; stage--)
        pipeline[stage] = pipeline[stage - 1];
      pipeline[0] = item;
    end

    compare(advance_value && rst_n);

    outputs = {out_valid, out_marker, out_drop, out_point};
    if (!advance_value && rst_n) begin
      held_cycles++;
      if (outputs !== held_outputs)
        fail($sformatf("outputs changed while advance was low: %h, before %h", outputs, held_outputs));
    end
    held_outputs = outputs;
  endtask

  function automatic void compare(logic arrived);
    item_t expected;
    string name;

    expected = pipeline[LATENCY - 1];
    name = $sformatf("item %0d (%s)", expected.number, expected.label);
    if (out_valid !== expected.valid) begin
      if (expected.valid)
        fail($sformatf("out_valid %b, expected %s", out_valid, name));
      else
        fail($sformatf("out_valid %b, expected no item", out_valid));
      return;
    end
    if (!expected.valid || !arrived)
      return;

    checked++;
    if (checked != expected.number)
      fail($sformatf("%s left as item %0d of the order", name, checked));
    if (out_marker !== expected.marker) begin
      fail($sformatf("%s: out_marker %b, expected %b", name, out_marker, expected.marker));
      return;
    end

    if (expected.marker) begin
      markers_after[expected.after]++;
      if (out_drop !== 1'b0)
        fail($sformatf("%s: marker left with out_drop %b, expected 0", name, out_drop));
      return;
    end

    if (out_drop !== expected.expect_drop) begin
      fail($sformatf("%s: point %s gives out_drop %b, expected %b, arithmetic %s", name, point_text(expected.point),
                     out_drop, expected.expect_drop, value_text(expected.expect_point)));
      return;
    end
    if (expected.drop)
      input_drops++;
    else if (expected.place == PLACE_BODY)
      body_drops++;
    else if (expected.place == PLACE_SATURATED)
      saturated_drops++;

    if (!expected.expect_drop) begin
      compared_points++;
      if (out_point !== expected.expect_point)
        fail($sformatf("%s: point %s gives out_point %s (%h), expected %s", name, point_text(expected.point),
                       value_text(out_point), out_point, value_text(expected.expect_point)));
    end
  endfunction

  // the script of items, played after reset
  task automatic play();
    while (script.size() > 0) begin
      item_t item;
      logic taken;

      item = script.pop_front();
      taken = 1'b0;
      while (!taken) begin
        taken = !item.hold && (item.stall_percent == 0 || $urandom_range(99) >= item.stall_percent);
        clock(taken, item);
        taken |= item.hold;
      end
    end
  endtask

  function automatic item_t blank();
    item_t item;

    item.valid = 1'b0;
    item.marker = 1'($urandom_range(1));
    item.drop = 1'($urandom_range(1));
    item.point = 48'({$urandom, $urandom});
    item.rotation = active_rotation;
    item.translation = active_translation;
    item.expect_drop = 1'b0;
    item.expect_point = '0;
    item.place = PLACE_OUTSIDE;
    item.after = AFTER_NONE;
    item.number = 0;
    item.label = "bubble";
    item.hold = 1'b0;
    item.stall_percent = stall_percent;
    return item;
  endfunction

  function automatic void bubble(int count = 1);
    for (int index = 0; index < count; index++)
      script.push_back(blank());
  endfunction

  function automatic void stall(int count);
    for (int index = 0; index < count; index++) begin
      item_t item;

      item = blank();
      item.hold = 1'b1;
      script.push_back(item);
    end
  endfunction

  function automatic void send(item_t item);
    sent++;
    item.number = sent;
    script.push_back(item);
  endfunction

  function automatic void point(string label, int x, int y, int z, logic input_drop = 1'b0);
    item_t item;

    item = blank();
    item.valid = 1'b1;
    item.marker = 1'b0;
    item.drop = input_drop;
    item.point = {word(z), word(y), word(x)};
    item.label = label;
    arithmetic(item);
    if (!input_drop)
      last_loaded = item.place == PLACE_BODY ? AFTER_BODY
                  : item.place == PLACE_SATURATED ? AFTER_SATURATED : AFTER_OTHER;
    send(item);
  endfunction

  // a directed point whose drop is stated by the case, checked against the arithmetic
  function automatic void stated_point(string label, int x, int y, int z, logic dropped);
    item_t item;

    item = blank();
    item.drop = 1'b0;
    item.point = {word(z), word(y), word(x)};
    arithmetic(item);
    if (item.expect_drop !== dropped)
      fail($sformatf("bench: case %s has drop %b, the arithmetic gives %b at %s", label, dropped, item.expect_drop,
                     value_text(item.expect_point)));
    if (dropped)
      stated_drops++;
    else
      stated_kept++;
    point(label, x, y, z);
  endfunction

  function automatic void marker(string label);
    item_t item;

    item = blank();
    item.valid = 1'b1;
    item.marker = 1'b1;
    item.drop = 1'b0;
    item.label = label;
    item.after = last_loaded;
    send(item);
  endfunction

  // the arithmetic against values worked by hand
  function automatic void check_arithmetic(string label, int x, int y, int z, int vx, int vy, int vz, logic dropped);
    item_t item;

    item = blank();
    item.drop = 1'b0;
    item.point = {word(z), word(y), word(x)};
    arithmetic(item);
    if (signed_value(item.expect_point[0]) != vx || signed_value(item.expect_point[1]) != vy
        || signed_value(item.expect_point[2]) != vz || item.expect_drop !== dropped)
      fail($sformatf("bench: arithmetic of %s gives %s drop %b, worked (%0d, %0d, %0d) drop %b", label,
                     value_text(item.expect_point), item.expect_drop, vx, vy, vz, dropped));
  endfunction

  // random points around the footprint and past the 18-bit range
  function automatic void random_transform();
    int tx;
    int ty;
    int tz;

    tx = int'($urandom_range(600)) - 300;
    ty = int'($urandom_range(300)) - 150;
    tz = int'($urandom_range(400)) - 200;
    wide_points = 1'b0;
    case ($urandom_range(3))
      0: use_transform(rotations[IDENTITY], tx, ty, tz);
      1: use_transform(rotations[YAW], tx, ty, tz);
      2: use_transform(matrix(coefficient(), coefficient(), coefficient(), coefficient(), coefficient(),
                              coefficient(), coefficient(), coefficient(), coefficient()), tx, ty, tz);
      default: begin
        use_transform(144'({$urandom, $urandom, $urandom, $urandom, $urandom}), tx, ty, tz);
        wide_points = 1'b1;
      end
    endcase
  endfunction

  function automatic int coefficient();
    return int'($urandom_range(2 * ONE)) - ONE;
  endfunction

  function automatic int clamp(int value);
    return value < -MOST - 1 ? -MOST - 1 : value > MOST ? MOST : value;
  endfunction

  function automatic int random_coordinate(int limit);
    case ($urandom_range(5))
      0: return limit + int'($urandom_range(2)) - 1;
      1: return -limit + int'($urandom_range(2)) - 1;
      2, 3: return int'($urandom_range(32'(2 * limit + 40))) - limit - 20;
      4: return int'($urandom_range(4000)) - 2000;
      default: return wide_coordinate();
    endcase
  endfunction

  function automatic int wide_coordinate();
    return $urandom_range(1) == 1 ? MOST - int'($urandom_range(4095)) : int'($urandom_range(4095)) - MOST - 1;
  endfunction

  function automatic void random_item(int index);
    int choice;

    choice = $urandom_range(99);
    if (choice < 12) begin
      marker($sformatf("random marker %0d", index));
    end else if (choice < 24) begin
      bubble();
    end else begin
      int x;
      int y;
      int z;

      // points aimed at the footprint in the vehicle frame for the identity and the yaw
      x = random_coordinate(BODY_X);
      y = random_coordinate(BODY_Y);
      z = random_coordinate(400);
      if (wide_points && $urandom_range(1) == 1) begin
        x = wide_coordinate();
        y = wide_coordinate();
        z = wide_coordinate();
      end
      if (active_rotation == rotations[IDENTITY]) begin
        x -= signed_word(active_translation[0]);
        y -= signed_word(active_translation[1]);
      end else if (active_rotation == rotations[YAW]) begin
        int vehicle_x;
        vehicle_x = x;
        x = y - signed_word(active_translation[1]);
        y = signed_word(active_translation[0]) - vehicle_x;
      end
      point($sformatf("random point %0d", index), clamp(x), clamp(y), z, $urandom_range(99) < 10);
    end
  endfunction

  // watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("watchdog: no end by %0d ns, %0d items sent and %0d checked", WATCHDOG_NS, sent, checked);
    $display("UNIT FAIL");
    $fatal(1);
  end

  // directed steps, where x holds the count of a bubble or stall
  localparam int STEP_POINT = 0;
  localparam int STEP_INPUT_DROP = 1;
  localparam int STEP_MARKER = 2;
  localparam int STEP_BUBBLE = 3;
  localparam int STEP_STALL = 4;

  typedef struct {
    int    kind;
    int    transform;
    int    x;
    int    y;
    int    z;
    logic  dropped;
    string label;
  } step_t;

  typedef struct {
    int    transform;
    int    x;
    int    y;
    int    z;
    int    vx;
    int    vy;
    int    vz;
    logic  dropped;
    string label;
  } worked_t;

  function automatic void set_transform(int index, logic [2:0][2:0][15:0] rotation_value, int tx, int ty, int tz);
    rotations[index] = rotation_value;
    translations[index] = {word(tz), word(ty), word(tx)};
  endfunction

  function automatic void make_transforms();
    set_transform(IDENTITY, matrix(ONE, 0, 0, 0, ONE, 0, 0, 0, ONE), 0, 0, 0);
    set_transform(TRANSLATED, rotations[IDENTITY], 100, -50, 7);
    set_transform(YAW, matrix(0, -ONE, 0, ONE, 0, 0, 0, 0, ONE), -20, 10, 0);
    set_transform(HALVING, matrix(HALF, 0, 0, 0, HALF, 0, 0, 0, ONE), 0, 0, 0);
    set_transform(HIGHEST, matrix(MOST, MOST, 0, 0, ONE, 0, 0, 0, ONE), 7, 0, 0);
    set_transform(ABOVE_HIGHEST, matrix(MOST, MOST, 0, 0, ONE, 0, 0, 0, ONE), 8, 0, 0);
    set_transform(LOWEST, matrix(MOST, MOST, 0, 0, ONE, 0, 0, 0, ONE), -4, 0, 0);
    set_transform(BELOW_LOWEST, matrix(MOST, MOST, 0, 0, ONE, 0, 0, 0, ONE), -5, 0, 0);
    set_transform(Z_ONLY, matrix(0, 0, 0, 0, 0, 0, MOST, MOST, MOST), 0, 0, 0);
    set_transform(SHIFTED, rotations[IDENTITY], 30, 0, 0);
  endfunction

  // identity with a translation, a yaw of 90 degrees (x = -y + tx, y = x + ty), halving, the 18-bit range
  worked_t worked [$] = '{
    '{TRANSLATED, 151, -50, 33, 251, -100, 40, 1'b0, "identity"},
    '{TRANSLATED, 150, -50, 33, 250, -100, 40, 1'b1, "identity"},
    '{YAW, 90, -270, 5, 250, 100, 5, 1'b1, "yaw"},
    '{HALVING, 499, 0, 1, 250, 0, 1, 1'b1, "halving"},
    '{HALVING, 501, 0, 1, 251, 0, 1, 1'b0, "halving"},
    '{HALVING, -501, 0, 1, -250, 0, 1, 1'b1, "halving"},
    '{HALVING, -503, 0, 1, -251, 0, 1, 1'b0, "halving"},
    '{HIGHEST, MOST, MOST, 0, VALUE_HIGH, MOST, 0, 1'b0, "highest"},
    '{LOWEST, -32768, -32768, 0, VALUE_LOW, -32768, 0, 1'b0, "lowest"}
  };

  step_t directed [$] = '{
    // a marker before any point has loaded row sums
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after reset"},
    '{STEP_BUBBLE, IDENTITY, LATENCY, 0, 0, 1'b0, ""},

    // bounds of the footprint
    '{STEP_POINT, IDENTITY, 250, 0, 40, 1'b1, "x = 250"},
    '{STEP_POINT, IDENTITY, -250, 0, 40, 1'b1, "x = -250"},
    '{STEP_POINT, IDENTITY, 0, 100, 40, 1'b1, "y = 100"},
    '{STEP_POINT, IDENTITY, 0, -100, 40, 1'b1, "y = -100"},
    '{STEP_POINT, IDENTITY, 250, 100, -500, 1'b1, "corner 250, 100"},
    '{STEP_POINT, IDENTITY, -250, -100, 500, 1'b1, "corner -250, -100"},
    '{STEP_POINT, IDENTITY, 250, -100, 0, 1'b1, "corner 250, -100"},
    '{STEP_POINT, IDENTITY, -250, 100, MOST, 1'b1, "corner -250, 100"},
    '{STEP_POINT, IDENTITY, 0, 0, -32768, 1'b1, "z lowest"},
    '{STEP_POINT, IDENTITY, 240, 60, 40, 1'b1, "bumper"},
    '{STEP_POINT, IDENTITY, 251, 0, 40, 1'b0, "x = 251"},
    '{STEP_POINT, IDENTITY, -251, 0, 40, 1'b0, "x = -251"},
    '{STEP_POINT, IDENTITY, 0, 101, 40, 1'b0, "y = 101"},
    '{STEP_POINT, IDENTITY, 0, -101, 40, 1'b0, "y = -101"},
    '{STEP_POINT, IDENTITY, 251, 100, 0, 1'b0, "x = 251, y = 100"},
    '{STEP_POINT, IDENTITY, 250, 101, 0, 1'b0, "x = 250, y = 101"},
    '{STEP_POINT, IDENTITY, -251, -101, 0, 1'b0, "x = -251, y = -101"},
    '{STEP_POINT, IDENTITY, 2000, 0, 300, 1'b0, "far"},
    '{STEP_POINT, IDENTITY, -32768, MOST, -32768, 1'b0, "extremes"},
    '{STEP_INPUT_DROP, IDENTITY, 1000, 0, 0, 1'b1, "input drop outside"},
    '{STEP_INPUT_DROP, IDENTITY, 0, 0, 40, 1'b1, "input drop inside"},

    // identity with a translation
    '{STEP_POINT, TRANSLATED, 150, -50, 33, 1'b1, "translated 250, -100"},
    '{STEP_POINT, TRANSLATED, 151, -50, 33, 1'b0, "translated 251, -100"},
    '{STEP_POINT, TRANSLATED, -350, 150, 0, 1'b1, "translated -250, 100"},
    '{STEP_POINT, TRANSLATED, -351, 150, 0, 1'b0, "translated -251, 100"},
    '{STEP_POINT, TRANSLATED, 0, 151, 0, 1'b0, "translated 100, 101"},
    '{STEP_POINT, TRANSLATED, 1900, 50, 293, 1'b0, "translated far"},

    // a yaw of 90 degrees
    '{STEP_POINT, YAW, 90, -270, 5, 1'b1, "yaw 250, 100"},
    '{STEP_POINT, YAW, 91, -270, 5, 1'b0, "yaw 250, 101"},
    '{STEP_POINT, YAW, -110, 230, 5, 1'b1, "yaw -250, -100"},
    '{STEP_POINT, YAW, -110, 231, 5, 1'b0, "yaw -251, -100"},

    // rounding at the bounds
    '{STEP_POINT, HALVING, 499, 0, 0, 1'b1, "half of 499"},
    '{STEP_POINT, HALVING, 501, 0, 0, 1'b0, "half of 501"},
    '{STEP_POINT, HALVING, -501, 0, 0, 1'b1, "half of -501"},
    '{STEP_POINT, HALVING, -502, 0, 0, 1'b0, "half of -502"},
    '{STEP_POINT, HALVING, 0, 201, 0, 1'b0, "half of y 201"},
    '{STEP_POINT, HALVING, 0, -201, 0, 1'b1, "half of y -201"},
    '{STEP_POINT, HALVING, 0, -202, 0, 1'b0, "half of y -202"},

    // the 18-bit range at both ends
    '{STEP_POINT, HIGHEST, MOST, MOST, 0, 1'b0, "x = 131071"},
    '{STEP_POINT, ABOVE_HIGHEST, MOST, MOST, 0, 1'b1, "x = 131072"},
    '{STEP_POINT, LOWEST, -32768, -32768, 0, 1'b0, "x = -131072"},
    '{STEP_POINT, BELOW_LOWEST, -32768, -32768, 0, 1'b1, "x = -131073"},

    // markers after body points, back to back, behind bubbles, in pairs, behind an unloaded point and stalled
    '{STEP_POINT, IDENTITY, 10, 20, 30, 1'b1, "body"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after body"},
    '{STEP_POINT, IDENTITY, 400, 0, 30, 1'b0, "kept after marker"},
    '{STEP_POINT, IDENTITY, -250, 100, 30, 1'b1, "body"},
    '{STEP_BUBBLE, IDENTITY, 2, 0, 0, 1'b0, ""},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after body and bubbles"},
    '{STEP_POINT, IDENTITY, 0, -100, -30, 1'b1, "body"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after body, first"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after body, second"},
    '{STEP_POINT, IDENTITY, 250, 0, 0, 1'b1, "body"},
    '{STEP_INPUT_DROP, IDENTITY, 900, 900, 0, 1'b1, "input drop outside"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after body and an unloaded point"},
    '{STEP_POINT, IDENTITY, 5, 5, 5, 1'b1, "body"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after body, stalled"},
    '{STEP_STALL, IDENTITY, 2, 0, 0, 1'b0, ""},
    '{STEP_BUBBLE, IDENTITY, 1, 0, 0, 1'b0, ""},
    '{STEP_STALL, IDENTITY, 3, 0, 0, 1'b0, ""},
    '{STEP_BUBBLE, IDENTITY, 1, 0, 0, 1'b0, ""},
    '{STEP_STALL, IDENTITY, 1, 0, 0, 1'b0, ""},
    '{STEP_BUBBLE, IDENTITY, 1, 0, 0, 1'b0, ""},
    '{STEP_STALL, IDENTITY, 2, 0, 0, 1'b0, ""},
    '{STEP_BUBBLE, IDENTITY, 1, 0, 0, 1'b0, ""},
    '{STEP_STALL, IDENTITY, 2, 0, 0, 1'b0, ""},
    '{STEP_POINT, IDENTITY, 300, 300, 0, 1'b0, "kept"},

    // markers after saturated points, outside and inside the footprint
    '{STEP_POINT, ABOVE_HIGHEST, MOST, MOST, 0, 1'b1, "saturated"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after saturated"},
    '{STEP_POINT, Z_ONLY, MOST, MOST, MOST, 1'b1, "saturated z in the footprint"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after saturated in the footprint"},
    '{STEP_BUBBLE, IDENTITY, 1, 0, 0, 1'b0, ""},
    '{STEP_POINT, Z_ONLY, -32768, -32768, -32768, 1'b1, "saturated z in the footprint"},
    '{STEP_STALL, IDENTITY, 3, 0, 0, 1'b0, ""},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "marker after saturated in the footprint, stalled"},
    '{STEP_STALL, IDENTITY, 5, 0, 0, 1'b0, ""},
    '{STEP_POINT, SHIFTED, 2000, 0, 300, 1'b0, "kept after saturated"},
    '{STEP_BUBBLE, IDENTITY, LATENCY, 0, 0, 1'b0, ""}
  };

  // played with advance low in 30% of the cycles
  step_t stalled [$] = '{
    '{STEP_POINT, IDENTITY, 250, -100, 0, 1'b1, "stalled body"},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "stalled marker after body"},
    '{STEP_POINT, IDENTITY, 251, 7, 0, 1'b0, "stalled kept"},
    '{STEP_BUBBLE, IDENTITY, 2, 0, 0, 1'b0, ""},
    '{STEP_INPUT_DROP, IDENTITY, 251, 0, 9, 1'b1, "stalled input drop"},
    '{STEP_POINT, IDENTITY, -250, 100, 3, 1'b1, "stalled body"},
    '{STEP_BUBBLE, IDENTITY, 1, 0, 0, 1'b0, ""},
    '{STEP_MARKER, IDENTITY, 0, 0, 0, 1'b0, "stalled marker after body and bubble"}
  };

  function automatic void add_steps(step_t steps [$]);
    while (steps.size() > 0) begin
      step_t step;

      step = steps.pop_front();
      active_rotation = rotations[step.transform];
      active_translation = translations[step.transform];
      case (step.kind)
        STEP_POINT: stated_point(step.label, step.x, step.y, step.z, step.dropped);
        STEP_INPUT_DROP: point(step.label, step.x, step.y, step.z, 1'b1);
        STEP_MARKER: marker(step.label);
        STEP_BUBBLE: bubble(step.x);
        default: stall(step.x);
      endcase
    end
  endfunction

  initial begin
    for (int stage = 0; stage < LATENCY; stage++)
      pipeline[stage] = blank();

    // the arithmetic against values worked by hand
    make_transforms();
    while (worked.size() > 0) begin
      worked_t sample;

      sample = worked.pop_front();
      active_rotation = rotations[sample.transform];
      active_translation = translations[sample.transform];
      check_arithmetic(sample.label, sample.x, sample.y, sample.z, sample.vx, sample.vy, sample.vz, sample.dropped);
    end

    // reset, with the pipeline moving and standing
    for (int cycle = 0; cycle < 6; cycle++)
      clock(cycle % 3 != 1, blank());
    rst_n = 1'b1;
    bubble(LATENCY + 2);

    // directed steps, then the stalled ones
    add_steps(directed);
    stall_percent = 30;
    for (int round = 0; round < 8; round++)
      add_steps(stalled);

    // random items, advance low in 20% of the cycles
    stall_percent = 20;
    for (int index = 0; index < RANDOM_ITEMS; index++) begin
      if (index % 40 == 0)
        random_transform();
      random_item(index);
    end

    // drain
    stall_percent = 0;
    bubble(LATENCY + 2);
    play();

    $display("%0d items sent, %0d checked, %0d points compared, %0d cycles held", sent, checked, compared_points,
             held_cycles);
    $display("dropped points: %0d in the footprint, %0d saturated, %0d dropped at input", body_drops, saturated_drops,
             input_drops);
    $display("markers: %0d after body points, %0d after saturated points, %0d others", markers_after[AFTER_BODY],
             markers_after[AFTER_SATURATED], markers_after[AFTER_NONE] + markers_after[AFTER_OTHER]);

    // every kind of check must have run
    if (wide_values != 0)
      fail($sformatf("bench: %0d values did not fit 16 bits", wide_values));
    if (checked != sent)
      fail($sformatf("%0d items sent, %0d left the pipeline", sent, checked));
    if (markers_after[AFTER_BODY] == 0 || markers_after[AFTER_SATURATED] == 0)
      fail("no marker followed a body point or a saturated point");
    if (body_drops == 0 || saturated_drops == 0 || input_drops == 0 || compared_points == 0)
      fail("a kind of point was never checked");
    if (stated_drops == 0 || stated_kept == 0 || held_cycles == 0)
      fail("no bound or stall was checked");

    // a failed run ends with a nonzero exit in every simulator, whatever its error limit
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

endmodule

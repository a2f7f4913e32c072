--- a/model/rib_model.py
+++ b/model/rib_model.py
@@ -32,6 +32,12 @@
 FRAME_NUMBERS = 256
 COUNTER_MAX = 0xFFFF
 
+# release 1.2 (ECO 1): the vehicle's body footprint in cm of the vehicle frame, bounds included, whatever z.
+# BODY_CUT False gives release 1.1's rules, which lack the cut
+BODY_X_LIMIT = 250
+BODY_Y_LIMIT = 100
+BODY_CUT = True
+
 Bin = collections.namedtuple("Bin", "column row code drop")
 Item = collections.namedtuple("Item", "destination bank address slot code")
 Readout = collections.namedtuple("Readout", "epoch index frame image writebacks")
@@ -129,6 +135,11 @@
     return tuple(result)
 
 
+def inside_body(vehicle):
+    """the rounded vehicle x and y, as the transform's stage 4 compares them, within the body footprint"""
+    return -BODY_X_LIMIT <= vehicle[0] <= BODY_X_LIMIT and -BODY_Y_LIMIT <= vehicle[1] <= BODY_Y_LIMIT
+
+
 def cordic_vectoring(x, y, angle):
     for shift, step in enumerate(ATAN_TABLE):
         if y >= 0:
@@ -169,6 +180,9 @@
 
 
 def locate(transform, x, y, z):
+    """where a sensor point lands, or why it is dropped: the first reason in the pipeline's order, since a
+    point is dropped and counted once whatever the number of reasons. a point cut by the body keeps the
+    column, row and code it would have had"""
     if x == 0 and y == 0 and z == 0:
         return Bin(None, None, None, "zero")
     vehicle = transform_point(transform, x, y, z)
@@ -179,6 +193,8 @@
     column = azimuth >> 11
     row = (elevation >> 11) + ROW_OFFSET
     code = (distance * RANGE_SCALE_Q24) >> 24
+    if BODY_CUT and inside_body(vehicle):
+        return Bin(column, row, code, "body")
     if row < 0 or row >= ROWS:
         return Bin(column, row, code, "row")
     if code >= RANGE_EMPTY:
@@ -587,6 +603,8 @@
         if result.drop is None:
             assert min((result.column - column) % COLUMNS, (column - result.column) % COLUMNS) <= 1, (point, result)
             assert abs(result.row - row) <= 1 and abs(result.code - code) <= 1, (point, result)
+        elif result.drop == "body":
+            assert abs(x) <= BODY_X_LIMIT and abs(y) <= BODY_Y_LIMIT, (point, result)
         else:
             assert result.drop == "row" and (row <= 0 or row >= ROWS - 1), (point, result)
 
@@ -688,8 +706,75 @@
     assert decoder.active is None and decoder.dropped == 1
 
 
+def check_body_cut():
+    """release 1.2: a point whose rounded vehicle x and y lie in the body footprint is dropped, bounds included
+    and whatever z; one centimetre outside it is kept; a point with two reasons counts once; a marker is never
+    cut or counted"""
+    global BODY_CUT
+    for x, y in ((250, 100), (250, -100), (-250, 100), (-250, -100), (250, 0), (-250, 0), (120, 100), (-80, -100)):
+        result = bin_of((x, y, -40))
+        assert result.drop == "body" and 0 <= result.row < ROWS, ((x, y), result)
+    for x, y in ((251, 0), (-251, 0), (0, 101), (0, -101), (251, 100), (250, 101), (-251, -100), (-250, -101),
+                 (251, 101), (-251, 101)):
+        assert bin_of((x, y, -40)).drop is None, (x, y)
+
+    # the bumper edge inside the rows, beyond a sphere of 250 cm
+    bumper = bin_of((240, 60, 40))
+    assert bumper.drop == "body" and bumper.row == 61 and bumper.code == 62, bumper
+    BODY_CUT = False
+    try:
+        kept = bin_of((240, 60, 40))
+    finally:
+        BODY_CUT = True
+    assert kept.drop is None and kept[:3] == bumper[:3], kept
+
+    # the vehicle frame decides, after the translation
+    mounted = pose_transform(0, 0, 0, (150, 0, 190))
+    assert bin_of((100, 0, -190), mounted).drop == "body"
+    assert bin_of((101, 0, -190), mounted).drop is None
+
+    # the rounded row sums: x = 0.5 times the sensor's x rounds half up
+    halved = (8192, 0, 0, 0, COEFFICIENT_ONE, 0, 0, 0, COEFFICIENT_ONE, 0, 0, 0)
+    for sensor_x, drop in ((500, "body"), (501, None), (-501, "body"), (-502, None)):
+        assert bin_of((sensor_x, 0, -40), halved).drop == drop, (sensor_x, drop)
+
+    # two or three reasons count once: outside the rows, saturated z, zero point, beyond the longest range
+    flat = (0, 0, 0, 0, 0, 0, 32767, 32767, 32767, 0, 0, 0)
+    tall = (COEFFICIENT_ONE, 0, 0, 0, COEFFICIENT_ONE, 0, 0, 0, 32767, 0, 0, 0)
+    decoder = Decoder()
+    beats = config_packet(IDENTITY) + [point_beat(0, 0, 300)]
+    beats += config_packet(flat) + [point_beat(30000, 30000, 30000)]
+    beats += config_packet(pose_transform(0, 0, 0, (100, 0, 0))) + [point_beat(0, 0, 0)]
+    beats += config_packet(tall) + [point_beat(0, 0, 20000)]
+    for beat in beats:
+        decoder.decode(beat, False)
+    assert decoder.dropped == 4 and decoder.config_errors == 0, decoder.dropped
+    assert bin_of((0, 0, 300)).drop == "body" and locate(flat, 30000, 30000, 30000).drop == "saturated"
+    assert locate(tall, 0, 0, 20000).drop == "body"
+    BODY_CUT = False
+    try:
+        assert bin_of((0, 0, 300)).drop == "row" and locate(tall, 0, 0, 20000).drop == "row"
+        assert locate(tall, 0, 0, 20000).code >= RANGE_EMPTY
+    finally:
+        BODY_CUT = True
+
+    # a body point just before a marker: the marker closes the frame and is not counted
+    streams = [[marker_beat(0)] for _ in range(LANES)]
+    streams[2] += config_packet(IDENTITY) + [point_beat(3000, 0, 0), point_beat(100, 50, 0)]
+    for stream in streams:
+        stream.append(marker_beat(1))
+    streams[2] += [point_beat(-250, -100, 10), point_beat(0, 0, 0)]
+    for stream in streams:
+        stream.append(marker_beat(2))
+    engine = run_streams(streams)
+    assert len(engine.readouts) == 2 and engine.status()[0:4] == [0, 0, 3, 0], engine.status()
+    far = bin_of((3000, 0, 0))
+    assert image_cell(engine.readouts[0].image, far.column, far.row) == make_cell(0, 2, far.code)
+    assert engine.readouts[1].image == empty_image(1)
+
+
 SELF_TESTS = (check_review_rows, check_accuracy, check_m1_limits, check_zero_point, check_saturation, check_tie_rule,
-              check_readout_order, check_writeback, check_lane_sync, check_config_rules)
+              check_readout_order, check_writeback, check_lane_sync, check_config_rules, check_body_cut)
 
 
 def self_test():

--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -229,11 +229,13 @@
         elevation = math.radians((20 + 2 * index - model.ROW_OFFSET + 0.5) * COLUMN_DEGREES)
         case.add(0, [model.point_beat(x, y, round(3000 * math.tan(elevation)))])
 
-    # known ranges
+    # known ranges. every point within 100 cm lies in the body footprint, which release 1.2 cuts, so the
+    # shortest range is 110 cm side-on, aimed at column 135, row 44 (release 1.1 had 100 cm aimed at column 7,
+    # row 20, which the body case now sends as a dropped point)
     pose = GEOMETRY_POSES[1]
-    for index, distance in enumerate((100, 250, 1000, 4000, 12000, 25000, 32000)):
-        column = 40 * index + 7
-        row = 20 + 3 * index
+    for index, distance in enumerate((110, 250, 1000, 4000, 12000, 25000, 32000)):
+        column = 40 * index + 7 if index else 135
+        row = 20 + 3 * index if index else 44
         case.add(1, [model.point_beat(*sensor_point(pose, vehicle_point(column + 0.5, row + 0.5, distance)))])
 
     # the longest ranges kept and dropped
@@ -675,7 +677,312 @@
     return case
 
 
-CASE_BUILDERS = (workload, geometry, ties, config, readout, markers, ingest_reset, ingest_reset_seek, core_reset, status)
+# release 1.2 (ECO 1): the vehicle-body cut
+
+# the footprint's sides: a name, the axis whose bound the side is (0 for x, 1 for y), and the bound's sign
+BODY_SIDES = (("front", 0, 1), ("rear", 0, -1), ("left", 1, 1), ("right", 1, -1))
+BODY_LIMITS = (model.BODY_X_LIMIT, model.BODY_Y_LIMIT)
+
+# elevations in degrees between which a point is in the rows with a row to spare: the lower edges of rows 1
+# and 63
+LOWEST_ELEVATION = (1 - model.ROW_OFFSET) * COLUMN_DEGREES
+HIGHEST_ELEVATION = (model.ROWS - 1 - model.ROW_OFFSET) * COLUMN_DEGREES
+
+
+def uncut(transform, point):
+    """where a sensor point lands under release 1.1's rules, which lack the body cut"""
+    model.BODY_CUT = False
+    try:
+        return model.locate(transform, *point)
+    finally:
+        model.BODY_CUT = True
+
+
+def vehicle_target(pose, target, exact=(0, 1)):
+    """sensor point whose vehicle coordinates under the pose's transform equal the target on the exact axes and
+    lie within 2 cm of it on the others"""
+    transform = pose_transform(pose)
+    guess = sensor_point(pose, target)
+    for offset in SEARCH_OFFSETS:
+        candidate = tuple(value + delta for value, delta in zip(guess, offset))
+        vehicle = model.transform_point(transform, *candidate)
+        if vehicle is None:
+            continue
+        if all(vehicle[axis] == target[axis] if axis in exact else abs(vehicle[axis] - target[axis]) <= 2
+               for axis in range(3)):
+            return candidate
+    raise ValueError(f"no sensor point for vehicle point {target}")
+
+
+def inside(point):
+    return abs(point[0]) <= model.BODY_X_LIMIT and abs(point[1]) <= model.BODY_Y_LIMIT
+
+
+class BodyFrame:
+    """points of one frame near the footprint, each in a cell of its own under the rules without the cut, so that
+    a body point that is kept, or a point outside that is dropped, changes the image"""
+
+    def __init__(self, case, poses):
+        self.case = case
+        self.poses = poses
+        self.cells = set()
+        self.planned = [[] for _ in range(LANES)]
+
+    def reserve(self, lane, point, drop):
+        """a sensor point of this lane whose cell must stay its own"""
+        result = uncut(pose_transform(self.poses[lane]), point)
+        assert result.drop is None and (result.column, result.row) not in self.cells, (lane, point, result)
+        self.cells.add((result.column, result.row))
+        self.planned[lane].append((point, drop))
+        self.case.add(lane, [model.point_beat(*point)])
+
+    def place(self, lane, x, y, heights, exact=(0, 1)):
+        """a vehicle point at (x, y) and the first of the heights that gives a cell of its own in the rows"""
+        transform = pose_transform(self.poses[lane])
+        for z in heights:
+            horizontal = math.hypot(x, y)
+            elevation = math.degrees(math.atan2(z, horizontal))
+            if not LOWEST_ELEVATION < elevation < HIGHEST_ELEVATION:
+                continue
+            try:
+                point = vehicle_target(self.poses[lane], (x, y, z), exact)
+            except ValueError:
+                continue
+            result = uncut(transform, point)
+            if result.drop is None and (result.column, result.row) not in self.cells:
+                vehicle = model.transform_point(transform, *point)
+                self.reserve(lane, point, "body" if inside(vehicle) else None)
+                return point
+        raise ValueError(f"no free cell at ({x}, {y}) on lane {lane}")
+
+
+def heights_from(start, step=3, count=40):
+    """start, then alternately above and below it"""
+    return [start + step * ((index + 1) // 2) * (1 if index % 2 else -1) for index in range(count)]
+
+
+def body_edges(frame, lane):
+    """every side of the footprint at its bound and one centimetre outside, at four places along it, then the
+    four corners with each axis at its bound or outside"""
+    for side, axis, sign in BODY_SIDES:
+        half = BODY_LIMITS[1 - axis]
+        for place, fraction in enumerate((-0.92, -0.35, 0.3, 0.96)):
+            along = round(half * (fraction + 0.01 * lane))
+            along = max(-half, min(half, along))
+            for outside in (0, 1):
+                point = [0, 0]
+                point[axis] = sign * (BODY_LIMITS[axis] + outside)
+                point[1 - axis] = along
+                start = -30 - 12 * place - 5 * lane + 4 * outside
+                frame.place(lane, point[0], point[1], heights_from(start))
+    for x_sign, y_sign in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
+        for x_out, y_out in ((0, 0), (1, 0), (0, 1), (1, 1)):
+            x = x_sign * (model.BODY_X_LIMIT + x_out)
+            y = y_sign * (model.BODY_Y_LIMIT + y_out)
+            frame.place(lane, x, y, heights_from(-70 + 10 * x_out + 5 * y_out - 3 * lane))
+
+
+def body_obstacles(frame, lane):
+    """a bumper edge inside the rows and beyond 250 cm, which a near-range sphere would keep, and low obstacles
+    just outside the footprint: a kerb 15 cm high beside each side and a low step ahead and behind"""
+    x_sign = 1 if lane in (0, 1) else -1
+    y_sign = 1 if lane in (0, 2) else -1
+    frame.place(lane, x_sign * 240, y_sign * 60, heights_from(40, 1))
+    for y_sign in (1, -1):
+        for place, x in enumerate((-200, -60, 90, 210)):
+            x += 7 * lane
+            frame.place(lane, x, y_sign * (model.BODY_Y_LIMIT + 1 + place), heights_from(15 - 5 * place, 1))
+    for x_sign in (1, -1):
+        for place, y in enumerate((-70, 40)):
+            y += 5 * lane
+            frame.place(lane, x_sign * (model.BODY_X_LIMIT + 1 + 2 * place), y, heights_from(10 * place, 1))
+
+
+# transforms that put every point on a vertical line in the footprint: at x 20, y -30 cm with a height that
+# saturates, and at x -120, y 50 cm with a height beyond the longest range
+FLAT_TRANSFORM = (0, 0, 0, 0, 0, 0, 32767, 32767, 32767, 20, -30, 0)
+TALL_TRANSFORM = (0, 0, 0, 0, 0, 0, 0, 0, 32767, -120, 50, 0)
+
+
+def two_reasons(case, lane, pose):
+    """body points with a second drop reason, each counted once: outside the rows above and below, a saturated
+    height, a zero point mounted in the footprint, and beyond the longest range outside the rows. ends under the
+    lane's own transform again. returns the number of points"""
+    transform = pose_transform(pose)
+    points = [vehicle_target(pose, (30 * lane - 40, 20 - 10 * lane, 400)),
+              vehicle_target(pose, (100 - 50 * lane, 60, -900))]
+    for point in points:
+        assert model.locate(transform, *point).drop == "body" and uncut(transform, point).drop == "row", point
+    case.add(lane, [model.point_beat(*point) for point in points])
+    case.add(lane, model.config_packet(FLAT_TRANSFORM))
+    case.add(lane, [model.point_beat(30000, 30000, 30000 - 1000 * lane)])
+    case.add(lane, model.config_packet(model.pose_transform(0, 0, 0, (60 * lane - 90, 40, 150))))
+    case.add(lane, [model.point_beat(0, 0, 0)])
+    case.add(lane, model.config_packet(TALL_TRANSFORM))
+    case.add(lane, [model.point_beat(0, 0, 20000 + 100 * lane)])
+    case.add(lane, model.config_packet(transform))
+    return 5
+
+
+def body_spot(generator, pose, near=None):
+    """a vehicle point inside the footprint within the rows, as a beam that strikes the vehicle's own body; with
+    near, exactly at that x and y, or as close to it inside as the transform's grid allows"""
+    transform = pose_transform(pose)
+    for attempt in itertools.count():
+        if near is None:
+            x = generator.randint(-model.BODY_X_LIMIT, model.BODY_X_LIMIT)
+            y = generator.randint(-model.BODY_Y_LIMIT, model.BODY_Y_LIMIT)
+        else:
+            inward = attempt // 20
+            x = near[0] - inward * (1 if near[0] > 0 else -1)
+            y = near[1] - inward * (1 if near[1] > 0 else -1)
+        horizontal = math.hypot(x, y)
+        z = round(horizontal * math.tan(math.radians(generator.uniform(LOWEST_ELEVATION, HIGHEST_ELEVATION))))
+        try:
+            point = vehicle_target(pose, (x, y, z), () if near is None else (0, 1))
+        except ValueError:
+            continue
+        if model.locate(transform, *point).drop == "body" and uncut(transform, point).drop is None:
+            return point
+
+
+def traffic_with_body(generator, pose, columns, distance, pattern):
+    """lidar firings in which the beams that the pattern marks strike the body: runs of body points between and
+    among the scene's points, one beat a cycle. returns the beats and the number of body points"""
+    beats = []
+    struck = 0
+    for firing, column in enumerate(columns):
+        scene = lidar_firing(pose, column, queue_study.interleaved_beams(), distance)
+        for beam, beat in enumerate(scene):
+            if pattern(firing, beam):
+                beats.append(model.point_beat(*body_spot(generator, pose)))
+                struck += 1
+            beats.append(beat)
+    return beats, struck
+
+
+# the patterns of struck beams: single body points between scene points, pairs, runs of eight and of twelve
+BODY_PATTERNS = (
+    lambda firing, beam: beam % 2 == 0,
+    lambda firing, beam: beam % 5 in (1, 2),
+    lambda firing, beam: 8 <= beam < 16 or 40 <= beam < 52,
+    lambda firing, beam: (beam + firing) % 3 == 0,
+)
+
+
+def body_then_dropped(case, lane, pose, generator, kind):
+    """a body point and, but for kind "body", a dropped point, where the marker follows. the marker reads the row
+    sums of the last point that loaded them: a zero point is dropped at decode and loads nothing, so after
+    "zero" the marker reads the body point's sums; a point outside the rows ("row") or with a saturated x
+    ("saturated") loads its own, and one in the footprint with a saturated height ("body_saturated") sums that
+    are both in the footprint and saturated. configuration packets pass no point down the lane"""
+    transform = pose_transform(pose)
+    case.add(lane, [model.point_beat(*body_spot(generator, pose))])
+    if kind == "zero":
+        case.add(lane, [model.point_beat(0, 0, 0)])
+    elif kind == "row":
+        point = vehicle_target(pose, (900, -300 + 40 * lane, 2500))
+        assert uncut(transform, point).drop == "row", point
+        case.add(lane, [model.point_beat(*point)])
+    elif kind == "saturated":
+        doubled = (32767, 32767, 32767) + transform[3:]
+        assert model.locate(doubled, 30000, 30000, 30000).drop == "saturated"
+        case.add(lane, model.config_packet(doubled) + [model.point_beat(30000, 30000, 30000)])
+        case.add(lane, model.config_packet(transform))
+    elif kind == "body_saturated":
+        case.add(lane, model.config_packet(FLAT_TRANSFORM) + [model.point_beat(30000, 30000, 30000)])
+        case.add(lane, model.config_packet(transform))
+    else:
+        assert kind == "body", kind
+
+
+BODY_POSES = GEOMETRY_POSES
+
+# release 1.1's geometry point at 100 cm on lane 1 (aimed at column 7, row 20), in the footprint from release 1.2
+RELEASED_SHORT_POINT = (40, 92, -219)
+
+
+def body():
+    """E1, E6 and body points in mid-traffic, run under the geometry run's procedure (no ingest gaps)"""
+    case = Case("body")
+    generator = random.Random(19)
+    case.marker_all(0)
+
+    # frame 1: the footprint's edges, a bumper, low obstacles, and points with two reasons
+    frame = BodyFrame(case, BODY_POSES)
+    dropped = [0] * LANES
+    for lane, pose in enumerate(BODY_POSES):
+        case.add(lane, model.config_packet(pose_transform(pose)))
+        if lane == 1:
+            frame.reserve(lane, RELEASED_SHORT_POINT, "body")
+        body_edges(frame, lane)
+        body_obstacles(frame, lane)
+        dropped[lane] += two_reasons(case, lane, pose)
+        frame.place(lane, 150 - 40 * lane, -50 + 30 * lane, heights_from(-20))
+    case.marker_all(1)
+    case.body_frame = frame
+    case.two_reasons = dropped
+
+    # frame 2: body points in mid-traffic, the last point before the marker a body point
+    for lane, pose in enumerate(BODY_POSES):
+        columns = [(64 * (2 * lane) + 40 + 6 * firing) % model.COLUMNS for firing in range(4)]
+        beats, _ = traffic_with_body(generator, pose, columns, scene_distance(generator), BODY_PATTERNS[lane])
+        case.add(lane, beats + [model.point_beat(*body_spot(generator, pose))])
+    case.marker_all(2)
+
+    # frame 3: a body point, a dropped point, the marker; frame 4 has markers only
+    for lane, pose in enumerate(BODY_POSES):
+        case.add(lane, lidar_firing(pose, 64 * (2 * lane + 1) + 20, range(0, 64, 4), scene_distance(generator)))
+        body_then_dropped(case, lane, pose, generator, ("zero", "row", "saturated", "body_saturated")[lane])
+    case.marker_all(3)
+    case.marker_all(4)
+    return case
+
+
+BODY_MARKER_POSES = tuple((90.0 * lane + 25, 0.0, 0.0, (100 - 60 * lane, 30 * lane - 45, 190)) for lane in range(LANES))
+
+# what each lane ends frames 1 to 8 with before its marker; frame 3 has markers only, and in frame 6 lane 1
+# sends body points alone
+BODY_MARKER_ENDS = (
+    ("body", "zero", None, "row", "saturated", "body", "body_saturated", "zero"),
+    ("zero", "body", None, "saturated", "body_saturated", "body", "row", "zero"),
+    ("row", "saturated", None, "body", "zero", "body_saturated", "body", "zero"),
+    ("body_saturated", "row", None, "zero", "body", "saturated", "body", "zero"),
+)
+
+
+def body_markers():
+    """E3, run under the markers run's procedure (ingest gaps, readout_tready random): in every frame of every
+    lane the last point before the marker is a body point, or a body point and a dropped one"""
+    case = Case("body_markers")
+    generator = random.Random(23)
+    case.marker_all(0)
+    for lane, pose in enumerate(BODY_MARKER_POSES):
+        case.add(lane, model.config_packet(pose_transform(pose)))
+    for frame in range(1, len(BODY_MARKER_ENDS[0]) + 1):
+        for lane, pose in enumerate(BODY_MARKER_POSES):
+            kind = BODY_MARKER_ENDS[lane][frame - 1]
+            if kind is None:
+                continue
+            if frame == 6 and lane == 1:
+                case.add(lane, [model.point_beat(*body_spot(generator, pose)) for _ in range(6)])
+            else:
+                column = (40 * frame + 128 * lane) % model.COLUMNS
+                case.add(lane, lidar_firing(pose, column, range(frame % 4, 64, 4), scene_distance(generator)))
+            # at a corner of the footprint in the first frames
+            if frame <= 2:
+                corner = ((250, 100), (-250, -100), (250, -100), (-250, 100))[lane]
+                case.add(lane, [model.point_beat(*body_spot(generator, pose, corner))])
+            body_then_dropped(case, lane, pose, generator, kind)
+        case.marker_all(frame)
+    return case
+
+
+CASE_BUILDERS = (workload, geometry, ties, config, readout, markers, ingest_reset, ingest_reset_seek, core_reset, status,
+                 body, body_markers)
+
+# the cases of release 1.2 that hold body points; the cut changes no other case
+BODY_CASES = ("body", "body_markers")
 
 
 # expected results
@@ -853,8 +1160,57 @@
     assert counts[8:12] == [1, 2, 3, 4], counts
 
 
+def check_body(case, engine):
+    """every point of the edge frame is dropped or kept as planned, the kept ones each in a cell of their own,
+    and every lane counts its body points and its points with two reasons once each"""
+    frame = case.body_frame
+    for lane in range(LANES):
+        transform = pose_transform(BODY_POSES[lane])
+        for point, drop in frame.planned[lane]:
+            assert model.locate(transform, *point).drop == drop, (lane, point, drop)
+        kept = [point for point, drop in frame.planned[lane] if drop is None]
+        assert len(engine.frame_items(lane, 0)) == len(kept), lane
+    first = model.Engine()
+    first.feed([lane[:lane.index(model.marker_beat(1)) + 1] for lane in case.lanes])
+    planned = [sum(1 for _, drop in frame.planned[lane] if drop) + case.two_reasons[lane] for lane in range(LANES)]
+    assert first.status()[0:4] == planned, (first.status()[0:4], planned)
+
+
+def body_points(case):
+    """points in the body footprint under the transform last taken in their lane, with the reason for which
+    release 1.1's rules drop them (None for kept). a lane's transform is kept across restarts, so after a reset
+    this lists more points, never fewer"""
+    found = []
+    for lane, beats in enumerate(case.lanes):
+        decoder = model.Decoder()
+        for beat in beats:
+            if model.beat_kind(beat) != model.KIND_POINT:
+                decoder.decode(beat, False)
+                continue
+            point = tuple(model.field(beat[1], low) for low in (0, 16, 32))
+            if decoder.active is None or point == (0, 0, 0):
+                continue
+            vehicle = model.transform_point(decoder.active, *point)
+            if vehicle is not None and model.inside_body(vehicle):
+                found.append((lane, point, uncut(decoder.active, point).drop))
+    return found
+
+
+def check_body_cut(case):
+    """E2 and E5: no workload point lies in the footprint, and in every case of release 1.1 every point in the
+    footprint is dropped for another reason too, so the cut leaves its images and counters as they were. the
+    body cases hold points that only the cut drops"""
+    found = body_points(case)
+    if case.name == "workload":
+        assert not found, found[:4]
+    if case.name in BODY_CASES:
+        assert any(reason is None for _, _, reason in found), case.name
+    else:
+        assert all(reason is not None for _, _, reason in found), [point for point in found if point[2] is None]
+
+
 CASE_CHECKS = {"workload": check_workload, "readout": check_readout, "geometry": check_geometry,
-               "status": check_status}
+               "status": check_status, "body": check_body}
 
 
 def check_sweep(summaries):
@@ -880,6 +1236,7 @@
         check = CASE_CHECKS.get(case.name)
         if check:
             check(case, engine)
+        check_body_cut(case)
         write_case(directory, case, expected)
         summaries.append((case, expected, engine))
     check_sweep(summaries)
@@ -948,6 +1305,13 @@
 reference model (model/rib_model.py), and ``python3 tests/gen_cases.py --check`` fails when the committed
 files differ from what the generator and the model now produce.
 
+These are the cases of release 1.2, which drops every point in the vehicle's body footprint (ECO 1, the
+vehicle-body cut). ``make eco1-source`` writes them in the patched copy of the sources, build/eco1/source.
+Release 1.1's cases are kept byte for byte, but for geometry, whose 100 cm point lies in the footprint
+and is replaced; body and body_markers are new. The generator checks that every point of the other cases
+that lies in the footprint is dropped for another reason as well, so the cut leaves their images and
+counters as they were, and that no workload point lies in the footprint.
+
 Files
 -----
 
@@ -1012,7 +1376,8 @@
 starting at local groups 0, 8, 16 and 24, which is the aimed pattern of the bank queue study and the
 one that decides BANK_QUEUE_DEPTH. Both frames ({workload_readouts} readout frames) are exact. The figure
 counts point beats read from the FIFOs (M3), so a point dropped after the transform would still count;
-in this replay none is dropped.
+in this replay none is dropped, and no point lies in the body footprint, which the generator checks, so
+the case is release 1.1's byte for byte.
 
 {facts[workload]}
 
@@ -1025,7 +1390,7 @@
 a vertical line in the vehicle frame so that one step further (1 cm in vehicle height) falls into
 the next row. Every point has a cell of its own. Lane 0 then sends one point just below row 0 and one
 just above row 63, both dropped. In frame 2 lane 0 sends points on the four axes and 1 cm either side
-of them, which exercise the azimuth pre-rotation; lane 1 sends points at 100, 250, 1000, 4000, 12000,
+of them, which exercise the azimuth pre-rotation; lane 1 sends points at 110, 250, 1000, 4000, 12000,
 25000 and 32000 cm; lane 2 sends the M1 points at 32,760 cm (kept, range code 8190 on the x axis)
 and 32,764 cm (dropped) along several axes; lane 3 sends a sensor-frame zero point under a translation
 of (300, 0, 20) cm (dropped, the cell of the mount position stays empty), the M4 points 32,700 cm with
@@ -1033,6 +1398,11 @@
 256 and 0), and points that saturate a coordinate under coefficients near 2.0 (dropped). All
 frames are exact.
 
+Release 1.1's case had its shortest range at 100 cm, aimed at column 7, row 20. Every point within 100
+cm lies in the body footprint, so release 1.2 drops it; the case's shortest range is now 110 cm
+side-on, aimed at column 135, row 44, outside the footprint, and the counters are those of release
+1.1. The 100 cm point itself is sent in the body case, where it is dropped.
+
 {facts[geometry]}
 
 ties
@@ -1193,9 +1563,55 @@
 missing frames fall into the frame that the next real marker closes. Every lane also starts with
 zero points before its first marker and sends more zero points and headers with tlast in frame 4, so
 that its dropped, configuration error and discarded counts are 63 + 64 times the lane number, which
-sets bits 0 to 5 of each counter. Frames 4 to 9 are exact.
+sets bits 0 to 5 of each counter. Frames 4 to 9 are exact. Under lane 2's transform its two points
+above and below the vehicle, (100, 0, 3000) and (100, 0, -3000), also lie in the body footprint; each is
+counted once, so the counters are those of release 1.1.
 
 {facts[status]}
+
+body
+~~~~
+
+The vehicle-body cut of release 1.2 (E1 and E6 of the ECO's review), run as ``+test=geometry
++case=body``: no ingest gaps, tvalid high whenever a lane has a beat, readout_tready high. Every lane
+uses the geometry case's transform (lane 0 the identity, the others rotated in yaw, pitch and roll and
+translated), and every position below is in the vehicle frame. In frame 1 every lane sends each side of
+the footprint at its bound (x = 250 or -250, y = 100 or -100 cm; dropped) and one centimetre outside it
+(kept), at four places along the side; the four corners with each coordinate at its bound or one
+centimetre outside (one dropped, three kept); a bumper edge at x = 240 and y = 60 cm with the signs of
+the lane's corner, 40 cm high (range 250.6 cm, row 60 or 61, kept by a near-range sphere of 250 cm and
+dropped by the footprint); low obstacles just outside the footprint (a kerb 0 to 15 cm high 1 to 4 cm
+beside each long side, and a low step 1 and 3 cm ahead of and behind it; kept); five points with a
+second reason, each counted once (in the footprint and outside the rows above and below, a saturated
+height, a zero point mounted in the footprint, and a height beyond the longest range outside the rows);
+and a body point last. Lane 1 also sends release 1.1's geometry point at 100 cm (dropped). Under release
+1.1's rules every point of the frame but those with two reasons would have a cell of its own, so a body
+point that is kept, or a point outside that is dropped, changes the image. In frame 2 every lane sends
+four firings of 64 beams in which beams strike the body, among the scene's points at full rate:
+alternate beams on lane 0, pairs on lane 1, runs of eight and twelve on lane 2 and every third beam on
+lane 3, with a body point last. In frame 3 every lane sends 16 beams and a body point, then, before the
+marker, a zero point (lane 0), a point outside the rows (lane 1), a saturated point (lane 2) or a point
+in the footprint with a saturated height (lane 3). Frame 4 has markers only. All frames are exact.
+
+{facts[body]}
+
+body_markers
+~~~~~~~~~~~~
+
+Markers after body points (E3 of the ECO's review), run as ``+test=markers +case=body_markers``: 20%
+ingest gaps, readout_tready random. A marker loads no row sums, so the transform's last stage reads, for
+a marker, the sums of the last point that loaded them, and the body term is masked by the marker flag.
+Each lane has one transform (yaws 25, 115, 205 and 295 degrees, translated). In frames 1 to 8 but 3 each
+lane sends 16 beams of the scene (in frame 6 lane 1 sends six body points instead), in frames 1 and 2 a
+body point at its corner of the footprint, and ends before its marker on one of: a body point; a body
+point and a zero point (dropped at decode, it loads nothing, so the marker reads the body point's sums); a
+body point and a point outside the rows; a body point and a saturated point; a body point and a point in
+the footprint with a saturated height. Every lane ends on each of these at least once, and every lane
+ends frame 8 on a body point and a zero point. Frame 3 has markers only, right after the endings of frame
+2. All frames are exact: a marker that were cut would merge two frames, and one that were counted would
+raise its lane's dropped counter.
+
+{facts[body_markers]}
 """
 
 

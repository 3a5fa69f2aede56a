--- a/model/salado_model.py
+++ b/model/salado_model.py
@@ -8,6 +8,7 @@
 same state.
 """
 
+import dataclasses
 from dataclasses import dataclass
 
 # verdict codes
@@ -24,6 +25,7 @@
 REQUIRED = 0x0A
 DEPTH = 0x0B
 TABLE_COUNT = 0x0C
+WALK_LIMIT = 0x0D
 
 CODE_NAMES = {
     PASS: "PASS",
@@ -39,6 +41,7 @@
     REQUIRED: "REQUIRED",
     DEPTH: "DEPTH",
     TABLE_COUNT: "TABLE_COUNT",
+    WALK_LIMIT: "WALK_LIMIT",
 }
 
 # descriptor kinds
@@ -59,6 +62,7 @@
 FIELDS = 16
 DEPTH_CAP = 32
 POS_BITS = 13
+WALK_ITEMS = 16384
 
 # One name per row of the check table, in table order. Every failing verdict
 # carries the name of its row, so the tests can show that each row is reached.
@@ -82,6 +86,7 @@
     "field.required",
     "field.align",
     "field.bounds",
+    "field.walk_limit",
     "field.offset_range",
     "union.tag_bounds",
     "union.tag",
@@ -96,6 +101,7 @@
     "vector.count_range",
     "vector.element_align",
     "vector.extent",
+    "element.walk_limit",
     "element.offset_range",
 )
 
@@ -131,6 +137,8 @@
     code: int
     offset: int = 0
     check: str = "pass"
+    # items of the walk up to its end, which no verdict port shows
+    items: int = dataclasses.field(default=0, compare=False)
 
     @property
     def name(self):
@@ -138,9 +146,9 @@
 
 
 class _Failure(Exception):
-    def __init__(self, check, code, offset):
+    def __init__(self, check, code, offset, items):
         super().__init__(check)
-        self.verdict = Verdict(code, offset, check)
+        self.verdict = Verdict(code, offset, check, items)
 
 
 def descriptor(rows, type_index, field):
@@ -165,7 +173,7 @@
 
 
 class _Walk:
-    def __init__(self, buffer, rows, valid_mask, max_depth, max_tables):
+    def __init__(self, buffer, rows, valid_mask, max_depth, max_tables, walk_items):
         self.buffer = buffer
         self.length = len(buffer)
         self.rows = rows
@@ -173,9 +181,17 @@
         self.max_depth = depth_limit(max_depth)
         self.max_tables = table_limit(max_tables)
         self.tables = 0
+        self.items = 0
+        self.walk_items = walk_items
 
     def fail(self, check, code, offset):
-        raise _Failure(check, code, offset)
+        raise _Failure(check, code, offset, self.items)
+
+    # An item is counted when the walk reaches its uoffset, before the read
+    def item(self, check, position):
+        self.items += 1
+        if self.items > self.walk_items:
+            self.fail(check, WALK_LIMIT, position)
 
     def inside(self, position, count):
         return 0 <= position and position + count <= self.length
@@ -258,6 +274,7 @@
         if desc.kind == KIND_SCALAR:
             return
 
+        self.item("field.walk_limit", position)
         offset = self.read(position, 4)
         if offset == 0 or out_of_range(offset):
             self.fail("field.offset_range", OFFSET_RANGE, position)
@@ -314,6 +331,7 @@
 
         for index in range(count):
             element = position + 4 + 4 * index
+            self.item("element.walk_limit", element)
             offset = self.read(element, 4)
             if offset == 0 or out_of_range(offset):
                 self.fail("element.offset_range", OFFSET_RANGE, element)
@@ -324,13 +342,14 @@
 
 
 def verify(message, length, beats, rows, valid_mask, root_type,
-           max_depth=DEPTH_CAP, max_tables=0xFFF):
+           max_depth=DEPTH_CAP, max_tables=0xFFF, walk_items=None):
     """Return the Verdict for one message.
 
     message holds the bytes as driven on the stream (bytes past length are
     ignored), length is msg_length and beats the number of beats driven. rows
     are the 256 schema rows, valid_mask the 64 type-valid bits, and max_depth
-    and max_tables the register values latched for the message.
+    and max_tables the register values latched for the message. walk_items
+    replaces the bound of WALK_ITEMS, which has no register, in tests only.
     """
     if len(rows) != SCHEMA_ROWS:
         raise ValueError(f"schema has {len(rows)} rows, expected {SCHEMA_ROWS}")
@@ -341,9 +360,11 @@
         return Verdict(FRAMING, 0, "framing.beats")
 
     buffer = bytes(message[:length]).ljust(length, b"\0")
-    walk = _Walk(buffer, rows, valid_mask, max_depth, max_tables)
+    if walk_items is None:
+        walk_items = WALK_ITEMS
+    walk = _Walk(buffer, rows, valid_mask, max_depth, max_tables, walk_items)
     try:
         walk.table(walk.root(), root_type & 0x3F, 1)
     except _Failure as failure:
         return failure.verdict
-    return Verdict(PASS, 0, "pass")
+    return Verdict(PASS, 0, "pass", walk.items)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,12 +13,13 @@
     Builder, Descriptor, children, Message, Scalar, ScalarVector, Schema, String, StringVector,
     Table, TableVector, none, scalar, string, string_vector, table, table_vector, union, vector,
 )
-from casefile import Case, CaseSet, write_messages, write_schema  # noqa: E402
+import salado_model  # noqa: E402
+from casefile import HEADER, WALK_HEADER, Case, CaseSet, write_messages, write_schema  # noqa: E402
 from salado_model import (  # noqa: E402
     ALIGN, BOUNDS, CODE_NAMES, DEPTH, FRAMING, KIND_NONE, KIND_SCALAR, KIND_STRING,
     KIND_TABLE, KIND_UNION, KIND_VECTOR, KIND_VECTOR_STRING, KIND_VECTOR_TABLE, LENGTH,
     MAX_MESSAGE_BYTES, OFFSET_RANGE, PASS, REQUIRED, STRING_TERM, TABLE_COUNT, TYPE, UNION,
-    VTABLE, expected_beats, verify,
+    VTABLE, WALK_ITEMS, WALK_LIMIT, expected_beats, verify,
 )
 
 ROOT = Path(__file__).resolve().parent.parent
@@ -29,6 +30,11 @@
     pass
 
 
+# Off only where the model's bound is planted off by one, so that the
+# expectations written from the layout no longer hold
+HAND_CHECKS = True
+
+
 class CaseList:
     def __init__(self, name, schema, max_depth=32, max_tables=4095, tag_base=0):
         self.name = name
@@ -46,7 +52,7 @@
         beats = expected_beats(length) if beats is None else beats
         verdict = verify(data, length, beats, self.rows, self.mask, root_type,
                          self.max_depth, self.max_tables)
-        if expect is not None and (verdict.code, verdict.offset) != tuple(expect):
+        if HAND_CHECKS and expect is not None and (verdict.code, verdict.offset) != tuple(expect):
             code, offset = expect
             raise ExpectationError(
                 f"{self.name}: {name}: expected {CODE_NAMES[code]} at {offset:#x}, "
@@ -1239,6 +1245,274 @@
     return under_a, under_b, sum(1 << type_index for type_index in changed)
 
 
+
+# Walk limit
+#
+# Most messages start with fields 0 to 12 pointing at one shared vector of
+# WALK_WIDE empty strings and field 13 at a second one of a chosen length, so
+# that the item count before field 14 is set to the item. Expected offsets
+# and counts below come from the layout, apart from the model.
+
+WALK_SPREAD = 0
+WALK_STRING = 1
+WALK_VECTOR = 2
+WALK_TABLE = 3
+WALK_UNION = 4
+WALK_LEAF = 5
+WALK_ELEMENTS = 6
+WALK_UNLOADED = 7
+WALK_NESTED = 8
+WALK_COUNTED = 9
+WALK_WIDE = 1210
+WALK_LEAD_ITEMS = 13 * (1 + WALK_WIDE) + 1
+WALK_LIMIT_DEPTH = 3
+WALK_LIMIT_TABLES = 100
+
+
+def walk_schema():
+    schema = Schema()
+    schema.define(WALK_SPREAD, [string_vector()] * 16)
+    lead = [string_vector()] * 14 + [scalar(1)]
+    schema.define(WALK_STRING, lead + [string()])
+    schema.define(WALK_VECTOR, lead + [vector(4)])
+    schema.define(WALK_TABLE, lead + [table(WALK_LEAF)])
+    schema.define(WALK_UNION, lead + [union(WALK_LEAF, 3)])
+    schema.define(WALK_LEAF, {0: scalar(4), 1: string()})
+    schema.define(WALK_ELEMENTS, [string_vector()] * 14 + [table_vector(WALK_LEAF)])
+    schema.define(WALK_UNLOADED, {0: scalar(4)}, loaded=False)
+    schema.define(WALK_NESTED, {0: scalar(4), 1: table(WALK_LEAF)})
+    schema.define(WALK_COUNTED, [string_vector()] * 14 + [table_vector(WALK_NESTED)])
+    return schema
+
+
+def walk_lead(narrow_count, last=None):
+    """Root fields 0 to 13, followed by last at field 15 (or 14 for a vector of tables)."""
+    empty = String(b"")
+    wide = StringVector([empty] * WALK_WIDE)
+    narrow = StringVector([empty] * narrow_count)
+    fields = {index: wide for index in range(13)}
+    fields[13] = narrow
+    return fields, wide, narrow, empty
+
+
+def spread_message(count):
+    empty = String(b"")
+    shared = StringVector([empty] * count)
+    root = Table({index: shared for index in range(16)})
+    return build(root), root, shared
+
+
+def walk_bound_set():
+    cases = CaseList("walk_bound", walk_schema(), tag_base=0x6000)
+    add = cases.add
+
+    # the example of the walk order: 16 passes over one vector
+    message, root, shared = spread_message(1023)
+    add("16 fields over 1023 strings, 16384 items, passes", message, expect=(PASS, 0))
+    message, root, shared = spread_message(1024)
+    add("16 fields over 1024 strings, item 16385 is element 1008 of field 15", message,
+        expect=(WALK_LIMIT, message.at(shared) + 4036))
+    message.put(message.at(shared) + 4036, 0)
+    add("16 fields over 1024 strings, element 1008 uoffset 0 fails at item 1010", message,
+        expect=(OFFSET_RANGE, message.at(shared) + 4036))
+
+    # Field 15 as the last item and the next one. The narrow vector holds
+    # the items left before it.
+    def last_field(kind, item, tag=1):
+        fields, wide, narrow, empty = walk_lead(item - 1 - WALK_LEAD_ITEMS)
+        if kind == WALK_STRING:
+            fields[15] = String(b"last")
+        elif kind == WALK_VECTOR:
+            fields[15] = ScalarVector(4, list(range(40)))
+        else:
+            fields[14] = Scalar(1, tag)
+            fields[15] = Table({0: Scalar(4, item)})
+        root = Table(fields)
+        return build(root), root
+
+    names = {WALK_STRING: "string", WALK_VECTOR: "vector of scalars", WALK_TABLE: "table",
+             WALK_UNION: "union value"}
+    for kind, name in names.items():
+        message, root = last_field(kind, WALK_ITEMS)
+        add(f"{name} field as item 16384, passes", message, root_type=kind, expect=(PASS, 0))
+        message, root = last_field(kind, WALK_ITEMS + 1)
+        add(f"{name} field as item 16385", message, root_type=kind,
+            expect=(WALK_LIMIT, message.field(root, 15)))
+
+    # earlier checks of the field step come first, later ones after
+    for item, code in ((WALK_ITEMS, OFFSET_RANGE), (WALK_ITEMS + 1, WALK_LIMIT)):
+        message, root = last_field(WALK_STRING, item)
+        message.put(message.field(root, 15), 0)
+        add(f"string field as item {item}, uoffset 0", message, root_type=WALK_STRING,
+            expect=(code, message.field(root, 15)))
+        message, root = last_field(WALK_STRING, item)
+        message.data[message.at(root.fields[15]) + 8] = 0x21
+        expect = (STRING_TERM, message.at(root.fields[15])) if code != WALK_LIMIT else (
+            WALK_LIMIT, message.field(root, 15))
+        add(f"string field as item {item}, no terminator", message, root_type=WALK_STRING, expect=expect)
+        message, root = last_field(WALK_VECTOR, item)
+        message.put(message.at(root.fields[15]), 0x2000)
+        expect = (OFFSET_RANGE, message.at(root.fields[15])) if code != WALK_LIMIT else (
+            WALK_LIMIT, message.field(root, 15))
+        add(f"vector field as item {item}, count 0x2000", message, root_type=WALK_VECTOR, expect=expect)
+        for tag, early in ((0, UNION), (3, TYPE)):
+            message, root = last_field(WALK_UNION, item, tag)
+            position = message.at(root.fields[15]) if early == TYPE else message.field(root, 15)
+            expect = (early, position) if code != WALK_LIMIT else (WALK_LIMIT, message.field(root, 15))
+            add(f"union field as item {item}, tag {tag}", message, root_type=WALK_UNION, expect=expect)
+    message, root = last_field(WALK_STRING, WALK_ITEMS + 1)
+    shifted = field_offset(message, root, 15) + 2
+    set_field_offset(message, root, 15, shifted)
+    add("string field as item 16385, misaligned", message, root_type=WALK_STRING,
+        expect=(ALIGN, message.at(root) + shifted))
+    message, root = last_field(WALK_STRING, WALK_ITEMS + 1)
+    position = first_aligned_at_or_after(len(message) - 3, 4)
+    set_field_offset(message, root, 15, position - message.at(root))
+    add("string field as item 16385, past the length", message, root_type=WALK_STRING,
+        expect=(BOUNDS, position))
+
+    # The string of item 16384 fails before item 16385 is reached, and a
+    # fault past item 16385 is never reached.
+    fields, wide, narrow, empty = walk_lead(WALK_ITEMS - WALK_LEAD_ITEMS)
+    bad = String(b"bad")
+    narrow.strings[-1] = bad
+    fields[15] = String(b"last")
+    root = Table(fields)
+    message = build(root)
+    message.data[message.at(bad) + 7] = 0x21
+    add("element string of item 16384 without terminator, before item 16385", message,
+        root_type=WALK_STRING, expect=(STRING_TERM, message.at(bad)))
+    fields, wide, narrow, empty = walk_lead(WALK_ITEMS + 60 - WALK_LEAD_ITEMS)
+    fields[15] = String(b"last")
+    root = Table(fields)
+    message = build(root)
+    message.data[message.at(fields[15]) + 8] = 0x21
+    add("item 16385 is an element, a string without terminator follows", message, root_type=WALK_STRING,
+        expect=(WALK_LIMIT, message.at(narrow) + 4 + 4 * (WALK_ITEMS - WALK_LEAD_ITEMS)))
+
+    # Item 16384 is a table field, and the table's own string field is the next item
+    for item, code in ((WALK_ITEMS - 1, PASS), (WALK_ITEMS, WALK_LIMIT)):
+        fields, wide, narrow, empty = walk_lead(item - 1 - WALK_LEAD_ITEMS)
+        leaf = Table({0: Scalar(4, 1), 1: String(b"inner")})
+        fields[15] = leaf
+        root = Table(fields)
+        message = build(root)
+        add(f"table field as item {item} with a string field inside", message, root_type=WALK_TABLE,
+            expect=(code, message.field(leaf, 1) if code else 0))
+
+    # elements of a vector of tables, all one table
+    def table_elements(count):
+        fields, wide, narrow, empty = walk_lead(0)
+        del fields[13]
+        leaf = Table({0: Scalar(4, 5)})
+        elements = TableVector([leaf] * count)
+        fields[14] = elements
+        root = Table(fields)
+        return build(root), root, elements
+
+    last = WALK_ITEMS - WALK_LEAD_ITEMS
+    message, root, elements = table_elements(last)
+    add(f"{last} table elements, the last is item 16384, passes", message, root_type=WALK_ELEMENTS,
+        expect=(PASS, 0))
+    message, root, elements = table_elements(last + 1)
+    position = message.at(elements) + 4 + 4 * last
+    add(f"{last + 1} table elements, the last is item 16385", message, root_type=WALK_ELEMENTS,
+        expect=(WALK_LIMIT, position))
+    message.put(position, 0)
+    add("table element as item 16385, uoffset 0", message, root_type=WALK_ELEMENTS,
+        expect=(WALK_LIMIT, position))
+    message.put(position - 4, 0)
+    add("table element as item 16384, uoffset 0", message, root_type=WALK_ELEMENTS,
+        expect=(OFFSET_RANGE, position - 4))
+    return cases
+
+
+def walk_limits_set():
+    cases = CaseList("walk_limits", walk_schema(), max_depth=WALK_LIMIT_DEPTH,
+                     max_tables=WALK_LIMIT_TABLES, tag_base=0x6800)
+    add = cases.add
+
+    # Field 14 is item field_item, and element j is item field_item + 1 + j
+    def counted(narrow_count, elements_count, nested=False):
+        fields, wide, narrow, empty = walk_lead(narrow_count)
+        inner = Table({0: Scalar(4, 4)})
+        element = Table({0: Scalar(4, 3), 1: inner} if nested else {0: Scalar(4, 3)})
+        elements = TableVector([element] * elements_count)
+        fields[14] = elements
+        root = Table(fields)
+        message = build(root)
+        field_item = WALK_LEAD_ITEMS + narrow_count + 1
+        return message, root, elements, element, inner, field_item
+
+    tables = WALK_LIMIT_TABLES - 1
+    message, root, elements, element, inner, field_item = counted(WALK_ITEMS - WALK_LEAD_ITEMS - tables - 1, tables)
+    add("100 tables and 16384 items, passes", message, root_type=WALK_COUNTED, expect=(PASS, 0))
+    message, root, elements, element, inner, field_item = counted(500, tables + 2)
+    add(f"table 101 opened at item {field_item + tables + 1}", message, root_type=WALK_COUNTED,
+        expect=(TABLE_COUNT, message.at(element)))
+    message, root, elements, element, inner, field_item = counted(600, tables + 2)
+    add("item 16385 is an element before table 101", message, root_type=WALK_COUNTED,
+        expect=(WALK_LIMIT, message.at(elements) + 4 + 4 * (WALK_ITEMS - field_item)))
+    message, root, elements, element, inner, field_item = counted(WALK_ITEMS - WALK_LEAD_ITEMS, tables + 2)
+    add("item 16385 is a vector of tables past the table limit", message, root_type=WALK_COUNTED,
+        expect=(WALK_LIMIT, message.field(root, 14)))
+
+    # the inner table lies at depth 4
+    message, root, elements, element, inner, field_item = counted(WALK_ITEMS - WALK_LEAD_ITEMS - 3, 1, True)
+    add("inner table at depth 4 opened by item 16384", message, root_type=WALK_COUNTED,
+        expect=(DEPTH, message.at(inner)))
+    message, root, elements, element, inner, field_item = counted(WALK_ITEMS - WALK_LEAD_ITEMS - 2, 1, True)
+    add("inner table at depth 4 opened by item 16385", message, root_type=WALK_COUNTED,
+        expect=(WALK_LIMIT, message.field(element, 1)))
+    return cases
+
+
+# The slowest walk at the bound that we found. Vector fields cost the most
+# cycles of any item, and a union's member table the most of any table, so
+# each member holds four vectors of strings behind twelve scalars. Six unions
+# to a parent keep the tables under MAX_TABLES and give exactly 16384 items.
+SLOW_ROOT = 0
+SLOW_PARENT = 1
+SLOW_MEMBER = 2
+SLOW_UNIONS = 6
+SLOW_VECTORS = 4
+
+
+def slow_message(parents):
+    member = Table({**{index: Scalar(4, index) for index in range(12)},
+                    **{index: StringVector([]) for index in range(12, 16)}})
+    parent = Table({**{2 * index: Scalar(1, 1) for index in range(SLOW_UNIONS)},
+                    **{2 * index + 1: member for index in range(SLOW_UNIONS)},
+                    **{index: Scalar(4, index) for index in range(2 * SLOW_UNIONS, 16)}})
+    shared = TableVector([parent] * parents)
+    return build(Table({index: shared for index in range(16)})), shared
+
+
+def walk_slowest_set():
+    schema = Schema()
+    schema.define(SLOW_ROOT, [table_vector(SLOW_PARENT)] * 16)
+    schema.define(SLOW_PARENT, [scalar(1), union(SLOW_MEMBER, 1)] * SLOW_UNIONS
+                  + [scalar(4)] * (16 - 2 * SLOW_UNIONS))
+    schema.define(SLOW_MEMBER, [scalar(4)] * 12 + [string_vector()] * SLOW_VECTORS)
+    cases = CaseList("walk_slowest", schema, tag_base=0x7000)
+
+    # Each pass over the parents covers 1 + 31 n items and opens 7 n tables
+    per_parent = 1 + SLOW_UNIONS * (1 + SLOW_VECTORS)
+    message, shared = slow_message(33)
+    cases.add("33 parents, 16384 items and 3697 tables, passes", message, expect=(PASS, 0))
+    message, shared = slow_message(34)
+    element = WALK_ITEMS - 15 * (1 + 34 * per_parent) - 1
+    if element % per_parent:
+        raise ValueError("item 16385 of the slowest walk is not an element")
+    cases.add("34 parents, item 16385 is element 18 of field 15", message,
+              expect=(WALK_LIMIT, message.at(shared) + 4 + 4 * (element // per_parent)))
+    return cases
+
+
+def walk_sets():
+    return [walk_bound_set(), walk_limits_set(), walk_slowest_set()]
+
+
 # Output
 
 def summary(case_list):
@@ -1249,7 +1523,8 @@
 
 def all_sets():
     mixed_a, mixed_b, changed_mask = mixed_schema_sets()
-    return [directed(), random_set(), standard_set(), limits_set(), mixed_a], mixed_b, changed_mask
+    sets = [directed(), random_set(), standard_set(), limits_set(), mixed_a] + walk_sets()
+    return sets, mixed_b, changed_mask
 
 
 def write_all(out):
@@ -1257,8 +1532,9 @@
     out.mkdir(parents=True, exist_ok=True)
     sets, mixed_b, changed_mask = all_sets()
     for case_list in sets:
-        write_schema(out / f"{case_list.name}.schema.hex", case_list.rows, case_list.mask)
-        write_messages(out / f"{case_list.name}.msgs.hex", case_list.case_set())
+        header = WALK_HEADER if case_list.name.startswith("walk_") else HEADER
+        write_schema(out / f"{case_list.name}.schema.hex", case_list.rows, case_list.mask, header=header)
+        write_messages(out / f"{case_list.name}.msgs.hex", case_list.case_set(), header=header)
         print(summary(case_list))
     mixed_b.mask = changed_mask
     write_schema(out / "mixed_schema.b.schema.hex", mixed_b.rows, changed_mask,
@@ -1272,7 +1548,21 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=str(DEFAULT_OUT), help="folder for the case files")
     parser.add_argument("--list", metavar="SET", help="print the cases of one set instead of writing")
+    parser.add_argument("--walk-items", type=int, metavar="N",
+                        help="write only the walk sets, with the verdicts of a model that allows N items")
     args = parser.parse_args()
+    if args.walk_items is not None:
+        global HAND_CHECKS
+        HAND_CHECKS = False
+        salado_model.WALK_ITEMS = args.walk_items
+        out = Path(args.out)
+        out.mkdir(parents=True, exist_ok=True)
+        for case_list in walk_sets():
+            header = f"{WALK_HEADER}, planted bound of {args.walk_items} items"
+            write_schema(out / f"{case_list.name}.schema.hex", case_list.rows, case_list.mask, header=header)
+            write_messages(out / f"{case_list.name}.msgs.hex", case_list.case_set(), header=header)
+            print(summary(case_list))
+        return
     if args.list:
         sets, mixed_b, _ = all_sets()
         for case_list in sets + [mixed_b]:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 """Tests of the Salado-MV reference model, its encoder and the case files."""
 
+import os
 import shutil
 import sys
 from pathlib import Path
@@ -17,11 +18,13 @@
 )
 from salado_model import (  # noqa: E402
     ALIGN, BOUNDS, CHECKS, DEPTH, FRAMING, KIND_NONE, LENGTH, OFFSET_RANGE, PASS, REQUIRED,
-    STRING_TERM, TABLE_COUNT, TYPE, UNION, VTABLE, verify,
+    STRING_TERM, TABLE_COUNT, TYPE, UNION, VTABLE, WALK_ITEMS, WALK_LIMIT, verify,
 )
 
-CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
+# The patched model runs from a copy, so the case files can be named apart from it
+CASES = Path(os.environ.get("SALADO_CASES", Path(__file__).resolve().parent.parent / "tests" / "cases"))
 SETS = ("directed", "random", "standard", "limits", "mixed_schema")
+WALK_SETS = ("walk_bound", "walk_limits", "walk_slowest")
 
 ROOT = 0
 CHILD = 1
@@ -57,6 +60,7 @@
         self.root_type = ROOT
         self.max_depth = 32
         self.max_tables = 4095
+        self.walk_items = None
 
     def build(self):
         self.message = Builder(order="bfs", vtables="before", share_vtables=False,
@@ -68,7 +72,7 @@
         length = len(data) if self.length is None else self.length
         beats = (length + 31) // 32 if self.beats is None else self.beats
         return verify(data, length, beats, SCHEMA.rows(), SCHEMA.mask(), self.root_type,
-                      self.max_depth, self.max_tables)
+                      self.max_depth, self.max_tables, self.walk_items)
 
     # patches
     def append(self, content, alignment=4, remainder=0):
@@ -205,6 +209,14 @@
     return BOUNDS, position
 
 
+# With the bound lowered to one item, field 4 (the child table) is the
+# last item and field 5 (the string) the one past it.
+def check_field_walk_limit(case):
+    message = case.build()
+    case.walk_items = 1
+    return WALK_LIMIT, message.field(case.root, 5)
+
+
 def check_field_offset_range(case):
     message = case.build()
     message.put(message.field(case.root, 5), 0)
@@ -310,6 +322,15 @@
     return BOUNDS, message.at(items)
 
 
+# Items 1 to 3 are fields 4, 5 and 8, so element 0 is item 4
+def check_element_walk_limit(case):
+    items = TableVector([Table({0: Scalar(4, 8)})])
+    case.root.fields[8] = items
+    message = case.build()
+    case.walk_items = 3
+    return WALK_LIMIT, message.at(items) + 4
+
+
 def check_element_offset_range(case):
     items = TableVector([Table({0: Scalar(4, 8)})])
     case.root.fields[8] = items
@@ -478,7 +499,7 @@
 
 def test_directed_set_reaches_every_code():
     case_set = casefile.read_set(CASES / "directed.schema.hex", CASES / "directed.msgs.hex")
-    assert {case.code for case in case_set.cases} == set(salado_model.CODE_NAMES)
+    assert {case.code for case in case_set.cases} == set(salado_model.CODE_NAMES) - {WALK_LIMIT}
 
 
 def test_standard_set_is_the_sustained_workload():
@@ -558,3 +579,182 @@
     (tmp_path / "m.hex").write_text("\n".join(lines) + "\n")
     with pytest.raises(ValueError):
         casefile.read_set(tmp_path / "s.hex", tmp_path / "m.hex")
+
+
+# walk limit
+
+def spread(count):
+    """Root whose 16 fields share one vector of count empty strings."""
+    layout = Schema()
+    layout.define(0, [string_vector()] * 16)
+    empty = String(b"")
+    shared = StringVector([empty] * count)
+    message = Builder(order="bfs", vtables="before", share_vtables=False,
+                      field_order="index").build(Table({index: shared for index in range(16)}))
+    return message, message.at(shared), layout
+
+
+def walk_verdict(message, layout, root_type=0, walk_items=None):
+    return verify(message.data, len(message), (len(message) + 31) // 32, layout.rows(), layout.mask(),
+                  root_type, walk_items=walk_items)
+
+
+def test_walk_order_example():
+    # field k covers items 1025k + 1 to 1025k + 1025, so item 16385 is the
+    # 1010th of field 15, element 1008
+    message, vector, layout = spread(1024)
+    verdict = walk_verdict(message, layout)
+    assert (verdict.code, verdict.offset, verdict.check) == (WALK_LIMIT, vector + 4036, "element.walk_limit")
+    assert verdict.offset == vector + 4 + 4 * 1008
+    assert verdict.items == 16385
+    message, vector, layout = spread(1023)
+    verdict = walk_verdict(message, layout)
+    assert (verdict.code, verdict.items) == (PASS, 16 * 1024)
+
+
+def test_walk_bound_is_16384():
+    assert WALK_ITEMS == 16384 == 1 << 14
+    assert salado_model.CODE_NAMES[WALK_LIMIT] == "WALK_LIMIT" and WALK_LIMIT == 0x0D
+
+
+def test_items_counted_and_not_counted():
+    # Counted: the uoffsets of fields 4, 5, 6, 8 and 9, two table elements
+    # and two string elements. Not counted: the root uoffset, four scalar
+    # fields and the 500 elements of the vector of scalars.
+    case = Case()
+    case.root.fields[6] = ScalarVector(4, list(range(500)))
+    case.root.fields[8] = TableVector([case.child, case.child])
+    case.root.fields[9] = StringVector([case.text, case.text])
+    case.build()
+    assert case.verdict().items == 9
+    for bound, code in ((9, PASS), (8, WALK_LIMIT)):
+        case.walk_items = bound
+        assert case.verdict().code == code
+    case.walk_items = 8
+    assert case.verdict().offset == case.message.at(case.root.fields[9]) + 8
+
+
+def test_offset_reached_twice_counts_twice():
+    for count in (1, 2, 7):
+        case = Case()
+        shared = StringVector([String(b"s")])
+        case.child.fields[3] = shared
+        case.root.fields[8] = TableVector([case.child] * count)
+        case.build()
+        # field 4 with its child's field 3 and element, fields 5 and 8, then
+        # per element of field 8 the element, field 3 and its element
+        assert case.verdict().items == 3 + 2 + 3 * count
+
+
+def test_walk_limit_order_in_the_field_step():
+    # field 5 is item 2: alignment and bounds come before the limit, the
+    # uoffset's range and everything at its target after it
+    for patch, expected in (("align", ALIGN), ("bounds", BOUNDS), ("offset", WALK_LIMIT),
+                            ("terminator", WALK_LIMIT)):
+        case = Case()
+        message = case.build()
+        field = message.field(case.root, 5)
+        if patch == "align":
+            case.set_field_offset(case.root, 5, field - message.at(case.root) + 2)
+        elif patch == "bounds":
+            case.set_field_offset(case.root, 5, case.end(4) - message.at(case.root))
+        elif patch == "offset":
+            message.put(field, 0)
+        else:
+            message.data[message.at(case.text) + 4 + len(case.text.data)] = 1
+        case.walk_items = 1
+        assert case.verdict().code == expected, patch
+        case.walk_items = 2
+        assert case.verdict().code != WALK_LIMIT, patch
+
+
+def test_walk_limit_order_in_the_element_step():
+    # element 0 is item 4, and its uoffset 0 is not read past the bound
+    case = Case()
+    items = StringVector([String(b"x"), String(b"y")])
+    case.root.fields[9] = items
+    message = case.build()
+    message.put(message.at(items) + 4, 0)
+    case.walk_items = 3
+    assert case.verdict() == salado_model.Verdict(WALK_LIMIT, message.at(items) + 4, "element.walk_limit")
+    case.walk_items = 4
+    assert case.verdict() == salado_model.Verdict(OFFSET_RANGE, message.at(items) + 4, "element.offset_range")
+
+
+def test_union_and_vector_items_before_their_checks():
+    # field 11 is a union with tag 0, field 6 a vector with a count out of range
+    case = Case()
+    case.root.fields[11] = Table({0: Scalar(4, 1)})
+    message = case.build()
+    case.walk_items = 2
+    assert case.verdict() == salado_model.Verdict(WALK_LIMIT, message.field(case.root, 11), "field.walk_limit")
+    case.walk_items = 3
+    assert case.verdict().code == UNION
+    case = Case()
+    values = ScalarVector(4, [1])
+    case.root.fields[6] = values
+    message = case.build()
+    message.put(message.at(values), 0x2000)
+    case.walk_items = 2
+    assert case.verdict().offset == message.field(case.root, 6)
+    case.walk_items = 3
+    assert case.verdict() == salado_model.Verdict(OFFSET_RANGE, message.at(values), "vector.count_range")
+
+
+def test_earlier_failure_wins_over_the_bound():
+    message, vector, layout = spread(1024)
+    message.put(vector + 4036, 0)
+    verdict = walk_verdict(message, layout)
+    assert (verdict.code, verdict.offset, verdict.items) == (OFFSET_RANGE, vector + 4036, 1010)
+    message, vector, layout = spread(1024)
+    message.put(vector + 4040, 0)
+    verdict = walk_verdict(message, layout)
+    assert (verdict.code, verdict.items) == (OFFSET_RANGE, 1011)
+
+
+def test_walk_count_starts_at_zero_for_each_message():
+    message, vector, layout = spread(1023)
+    for _ in range(3):
+        assert walk_verdict(message, layout).code == PASS
+
+
+@pytest.mark.parametrize("name", WALK_SETS)
+def test_walk_sets_agree_with_model(name):
+    case_set = casefile.read_set(CASES / f"{name}.schema.hex", CASES / f"{name}.msgs.hex")
+    assert case_set.cases
+    assert casefile.check_set(case_set) == []
+
+
+def test_walk_sets_reach_the_bound_from_both_sides():
+    checks = {}
+    for name in ("walk_bound", "walk_limits"):
+        case_set = casefile.read_set(CASES / f"{name}.schema.hex", CASES / f"{name}.msgs.hex")
+        for case in case_set.cases:
+            verdict = verify(case.data, case.length, case.beats, case_set.rows, case_set.mask,
+                             case.root_type, case_set.max_depth, case_set.max_tables)
+            checks.setdefault(verdict.check, set()).add(verdict.items)
+    assert WALK_ITEMS + 1 in checks["field.walk_limit"] and WALK_ITEMS + 1 in checks["element.walk_limit"]
+    assert WALK_ITEMS in checks["pass"]
+    assert all(items <= WALK_ITEMS for check, counts in checks.items() if "walk_limit" not in check
+               for items in counts)
+
+
+@pytest.mark.parametrize("bound", [WALK_ITEMS - 1, WALK_ITEMS + 1])
+def test_walk_sets_catch_a_bound_off_by_one(bound):
+    mismatches = []
+    for name in ("walk_bound", "walk_limits", "walk_slowest"):
+        case_set = casefile.read_set(CASES / f"{name}.schema.hex", CASES / f"{name}.msgs.hex")
+        for case in case_set.cases:
+            verdict = verify(case.data, case.length, case.beats, case_set.rows, case_set.mask,
+                             case.root_type, case_set.max_depth, case_set.max_tables, walk_items=bound)
+            if (verdict.code, verdict.offset) != (case.code, case.offset):
+                mismatches.append((name, case.tag))
+    assert {name for name, _ in mismatches} >= {"walk_bound", "walk_slowest"}
+
+
+def test_release_1_1_model_fails_the_walk_sets(monkeypatch):
+    monkeypatch.setattr(salado_model._Walk, "item", lambda self, check, position: None)
+    case_set = casefile.read_set(CASES / "walk_bound.schema.hex", CASES / "walk_bound.msgs.hex")
+    mismatches = casefile.check_set(case_set)
+    assert mismatches
+    assert all(expected[0] == WALK_LIMIT for _, expected, _ in mismatches)
--- a/model/casefile.py
+++ b/model/casefile.py
@@ -9,6 +9,7 @@
 MAX_WORDS = 262144
 MAX_BEATS = 600
 HEADER = "// generated by model/gen_cases.py, regenerate with make cases"
+WALK_HEADER = "// generated by model/gen_cases.py of release 1.2, regenerate with make eco-cases"
 
 
 @dataclass
@@ -38,16 +39,16 @@
     return [int.from_bytes(padded[4 * index:4 * index + 4], "little") for index in range(count)]
 
 
-def write_schema(path, rows, mask, note=""):
+def write_schema(path, rows, mask, note="", header=HEADER):
     if len(rows) != SCHEMA_ROWS:
         raise ValueError(f"{path}: {len(rows)} schema rows")
-    lines = [HEADER + note]
+    lines = [header + note]
     lines += [f"{row:016x}" for row in rows]
     lines.append(f"{mask:016x}")
     Path(path).write_text("\n".join(lines) + "\n")
 
 
-def write_messages(path, case_set):
+def write_messages(path, case_set, header=HEADER):
     words = [MAGIC, len(case_set.cases), case_set.max_depth, case_set.max_tables]
     for case in case_set.cases:
         if not 1 <= case.beats <= MAX_BEATS:
@@ -58,7 +59,7 @@
         words += payload
     if len(words) > MAX_WORDS:
         raise ValueError(f"{path}: {len(words)} words, limit {MAX_WORDS}")
-    Path(path).write_text(HEADER + "\n" + "".join(f"{word:08x}\n" for word in words))
+    Path(path).write_text(header + "\n" + "".join(f"{word:08x}\n" for word in words))
 
 
 def _hex_lines(path):

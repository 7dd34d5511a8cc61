#include <errno.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

// SIGNALS
// A dump gives one code to a net and to every cell port on it, so activity is kept once per code and bit, and each
// name points at its code.
typedef struct {
  char value;
  uint64_t since;
  uint64_t time[3];  // 0, 1, unknown
  uint64_t toggles;
} Bit;

typedef struct {
  uint64_t key;
  int width;
  int first;
} Code;

typedef struct {
  char *name;
  int instance;  // cell of a port, or -1 for a net of the scope
  int bit;
} Name;

static Bit *bits;
static int bit_count;
static int bit_capacity;
static Code *codes;
static int code_count;
static int code_capacity;
static Name *names;
static int name_count;
static int name_capacity;
static char **instances;
static int instance_count;
static int instance_capacity;

static int *table;
static const uint64_t table_size = 1u << 22;

static uint64_t window_from;
static uint64_t window_to;

static void fail(const char *message, const char *detail) {
  fprintf(stderr, "vcd_activity: %s%s%s\n", message, detail ? ": " : "", detail ? detail : "");
  exit(1);
}

static void *grow(void *data, int *capacity, int count, size_t size) {
  if (count < *capacity) return data;
  *capacity = *capacity ? 2 * *capacity : 1024;
  data = realloc(data, (size_t)*capacity * size);
  if (!data) fail("out of memory", NULL);
  return data;
}

// A code is printable characters from '!' to '~', read here as a number in base 94.
static uint64_t code_key(const char *code, size_t length) {
  if (length == 0 || length > 9) return 0;
  uint64_t key = 0;
  for (size_t i = 0; i < length; i++) {
    unsigned char c = code[i];
    if (c < '!' || c > '~') return 0;
    key = key * 94 + (c - '!' + 1);
  }
  return key;
}

static uint64_t slot_of(uint64_t key) {
  return (key * 0x9E3779B97F4A7C15ull >> 20) & (table_size - 1);
}

static int find_code(uint64_t key) {
  for (uint64_t slot = slot_of(key);; slot = (slot + 1) & (table_size - 1)) {
    int index = table[slot];
    if (index < 0 || codes[index].key == key) return index;
  }
}

static void add_variable(const char *code, int width, const char *reference, const char *range, int instance) {
  int msb = width - 1;
  int lsb = 0;
  if (range && sscanf(range, "[%d:%d]", &msb, &lsb) != 2) {
    if (sscanf(range, "[%d]", &msb) != 1 || width != 1) fail("unparsed range", range);
    lsb = msb;
  }
  if (range && abs(msb - lsb) + 1 != width) fail("range does not match the width", reference);

  uint64_t key = code_key(code, strlen(code));
  if (key == 0) fail("unparsed code", code);
  int index = find_code(key);
  if (index < 0) {
    if (code_count >= (int)(table_size / 2)) fail("too many codes", NULL);
    codes = grow(codes, &code_capacity, code_count, sizeof(Code));
    index = code_count++;
    codes[index].key = key;
    codes[index].width = width;
    codes[index].first = bit_count;
    uint64_t slot = slot_of(key);
    while (table[slot] >= 0) slot = (slot + 1) & (table_size - 1);
    table[slot] = index;
    for (int i = 0; i < width; i++) {
      bits = grow(bits, &bit_capacity, bit_count, sizeof(Bit));
      memset(&bits[bit_count], 0, sizeof(Bit));
      bits[bit_count++].value = 'x';
    }
  } else if (codes[index].width != width) {
    fail("one code with two widths", reference);
  }

  // Escaped identifiers lose their backslash, and each bit of a vector is named on its own.
  const char *base = reference[0] == '\\' ? reference + 1 : reference;
  for (int i = 0; i < width; i++) {
    names = grow(names, &name_capacity, name_count, sizeof(Name));
    Name *n = &names[name_count++];
    n->instance = instance;
    n->bit = codes[index].first + i;
    if (range || width > 1) {
      int bit = msb >= lsb ? msb - i : msb + i;
      size_t size = strlen(base) + 16;
      n->name = malloc(size);
      snprintf(n->name, size, "%s[%d]", base, bit);
    } else {
      n->name = strdup(base);
    }
  }
}

// ACTIVITY
// Time outside the window is dropped, and only a change between 0 and 1 inside it is a toggle.
static void close_interval(Bit *b, uint64_t now) {
  uint64_t start = b->since > window_from ? b->since : window_from;
  uint64_t end = now < window_to ? now : window_to;
  if (end > start) b->time[b->value == '0' ? 0 : b->value == '1' ? 1 : 2] += end - start;
  b->since = now;
}

static void change(Bit *b, char value, uint64_t now) {
  if (value == 'Z') value = 'z';
  if (value == 'X') value = 'x';
  if (value == b->value) return;
  close_interval(b, now);
  if (now >= window_from && now < window_to && (b->value == '0' || b->value == '1') && (value == '0' || value == '1'))
    b->toggles++;
  b->value = value;
}

static void apply(int index, const char *value, size_t length, uint64_t now) {
  Code *c = &codes[index];
  if ((int)length > c->width) fail("value wider than its variable", NULL);
  char pad = length > 0 && (value[0] == 'x' || value[0] == 'X' || value[0] == 'z' || value[0] == 'Z') ? value[0] : '0';
  for (int i = 0; i < c->width; i++) {
    int from_right = c->width - 1 - i;
    change(&bits[c->first + i], from_right < (int)length ? value[length - 1 - from_right] : pad, now);
  }
}

// SAIF
// Names go out as the netlist spells them, without escapes, since the timer's SAIF reader looks instance names up
// as written. A name that would end the token cannot be written so.
static void write_name(FILE *file, const char *name) {
  if (strpbrk(name, "()\"\\ \t")) fail("name not writable to SAIF", name);
  fputs(name, file);
}

static void write_entry(FILE *file, const Name *n) {
  const Bit *b = &bits[n->bit];
  fprintf(file, "(");
  write_name(file, n->name);
  fprintf(file, " (T0 %llu) (T1 %llu) (TX %llu) (TC %llu) (IG 0))\n", (unsigned long long)b->time[0],
          (unsigned long long)b->time[1], (unsigned long long)b->time[2], (unsigned long long)b->toggles);
}

static void write_saif(const char *path, const char *design, char **scopes, int depth) {
  FILE *file = fopen(path, "w");
  if (!file) fail("cannot write", path);
  fprintf(file, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"%s\")\n", design);
  fprintf(file, "(PROGRAM_NAME \"vcd_activity\")\n(DIVIDER / )\n(TIMESCALE 1 fs)\n");
  fprintf(file, "(DURATION %llu)\n", (unsigned long long)(window_to - window_from));
  for (int i = 0; i < depth; i++) {
    fprintf(file, "(INSTANCE ");
    write_name(file, scopes[i]);
    fprintf(file, "\n");
  }
  fprintf(file, "(NET\n");
  for (int i = 0; i < name_count; i++)
    if (names[i].instance < 0) write_entry(file, &names[i]);
  fprintf(file, ")\n");
  for (int i = 0; i < name_count;) {
    int instance = names[i].instance;
    if (instance < 0) {
      i++;
      continue;
    }
    fprintf(file, "(INSTANCE ");
    write_name(file, instances[instance]);
    fprintf(file, "\n(NET\n");
    for (; i < name_count && names[i].instance == instance; i++) write_entry(file, &names[i]);
    fprintf(file, "))\n");
  }
  for (int i = 0; i < depth; i++) fprintf(file, ")\n");
  fprintf(file, ")\n");
  if (fclose(file) != 0) fail("cannot write", path);
}

// MAIN
static double number(const char *text, const char *option) {
  char *end;
  errno = 0;
  double value = strtod(text, &end);
  if (errno || *end || value < 0) fail("not a time in ns", option);
  return value;
}

int main(int argc, char **argv) {
  const char *scope = NULL;
  const char *design = NULL;
  const char *output = NULL;
  const char *input = NULL;
  double from_ns = -1;
  double to_ns = -1;
  for (int i = 1; i < argc; i++) {
    if (i + 1 < argc && !strcmp(argv[i], "--scope")) scope = argv[++i];
    else if (i + 1 < argc && !strcmp(argv[i], "--design")) design = argv[++i];
    else if (i + 1 < argc && !strcmp(argv[i], "--saif")) output = argv[++i];
    else if (i + 1 < argc && !strcmp(argv[i], "--from-ns")) from_ns = number(argv[++i], "--from-ns");
    else if (i + 1 < argc && !strcmp(argv[i], "--to-ns")) to_ns = number(argv[++i], "--to-ns");
    else if (!input && (argv[i][0] != '-' || !strcmp(argv[i], "-"))) input = argv[i];
    else fail("unknown argument", argv[i]);
  }
  if (!scope || !design || !output || !input || from_ns < 0 || to_ns <= from_ns)
    fail("usage: vcd_activity --scope A.B --design TOP --from-ns F --to-ns T --saif OUT VCD", NULL);

  FILE *file = strcmp(input, "-") ? fopen(input, "r") : stdin;
  if (!file) fail("cannot read", input);
  static char buffer[1 << 22];
  setvbuf(file, buffer, _IOFBF, sizeof buffer);

  table = malloc(table_size * sizeof(int));
  if (!table) fail("out of memory", NULL);
  memset(table, 0xff, table_size * sizeof(int));

  // HEADER
  // The nets of a flat netlist sit in the scope and its cells one level below. Instance names may hold dots, so
  // the start of each level is kept.
  char *line = NULL;
  size_t line_capacity = 0;
  ssize_t length;
  char path[4096] = "";
  size_t ends[256];
  int depth = 0;
  size_t scope_length = strlen(scope);
  char timescale[64] = "";
  int in_timescale = 0;
  int scope_seen = 0;
  int definitions_ended = 0;
  while ((length = getline(&line, &line_capacity, file)) > 0) {
    char word[3][1024];
    int words = sscanf(line, "%1023s %1023s %1023s", word[0], word[1], word[2]);
    if (words <= 0) continue;
    if (in_timescale || !strcmp(word[0], "$timescale")) {
      for (char *token = strtok(line, " \t\r\n"); token; token = strtok(NULL, " \t\r\n")) {
        if (!strcmp(token, "$timescale")) in_timescale = 1;
        else if (!strcmp(token, "$end")) in_timescale = 0;
        else if (strlen(timescale) + strlen(token) < sizeof timescale) strcat(timescale, token);
      }
    } else if (!strcmp(word[0], "$scope") && words >= 3) {
      if (depth == 256 || strlen(path) + strlen(word[2]) + 2 >= sizeof path) fail("scope too deep", word[2]);
      ends[depth++] = strlen(path);
      if (path[0]) strcat(path, ".");
      strcat(path, word[2]);
      if (!strcmp(path, scope)) scope_seen = 1;
    } else if (!strcmp(word[0], "$upscope")) {
      if (depth == 0) fail("unbalanced $upscope", NULL);
      path[ends[--depth]] = 0;
    } else if (!strcmp(word[0], "$var")) {
      int in_scope = !strcmp(path, scope);
      int in_cell = !in_scope && depth > 0 && ends[depth - 1] == scope_length && !strncmp(path, scope, scope_length);
      if (!in_scope && !in_cell) continue;
      char type[64], code[64], reference[1024], range[64];
      int width;
      int fields = sscanf(line, " $var %63s %d %63s %1023s %63s", type, &width, code, reference, range);
      if (fields < 4 || width < 1) fail("unparsed variable", line);
      if (!strcmp(type, "real") || !strcmp(type, "parameter") || !strcmp(type, "event")) continue;
      int instance = -1;
      if (in_cell) {
        const char *name = path + scope_length + 1;
        if (name[0] == '\\') name++;
        if (instance_count == 0 || strcmp(instances[instance_count - 1], name)) {
          instances = grow(instances, &instance_capacity, instance_count, sizeof(char *));
          instances[instance_count++] = strdup(name);
        }
        instance = instance_count - 1;
      }
      add_variable(code, width, reference, fields == 5 && range[0] == '[' ? range : NULL, instance);
    } else if (!strcmp(word[0], "$enddefinitions")) {
      definitions_ended = 1;
      break;
    }
  }
  if (!definitions_ended) fail("no end of definitions", input);
  if (!scope_seen) fail("scope not found", scope);
  if (name_count == 0) fail("no variables in the scope", scope);

  // TIME UNIT
  int amount = 0;
  char unit[16] = "";
  if (sscanf(timescale, "%d%15s", &amount, unit) != 2 || amount <= 0) fail("no timescale", input);
  double fs_per_unit = !strcmp(unit, "s") ? 1e15 : !strcmp(unit, "ms") ? 1e12 : !strcmp(unit, "us") ? 1e9
                     : !strcmp(unit, "ns") ? 1e6 : !strcmp(unit, "ps") ? 1e3 : !strcmp(unit, "fs") ? 1 : 0;
  if (fs_per_unit == 0) fail("unknown time unit", unit);
  fs_per_unit *= amount;
  window_from = (uint64_t)(from_ns * 1e6 / fs_per_unit + 0.5);
  window_to = (uint64_t)(to_ns * 1e6 / fs_per_unit + 0.5);

  // VALUE CHANGES
  // The dump is read to its end, so that a simulator writing into a pipe is never held up.
  uint64_t now = 0;
  int time_seen = 0;
  while ((length = getline(&line, &line_capacity, file)) > 0) {
    while (length > 0 && (line[length - 1] == '\n' || line[length - 1] == '\r' || line[length - 1] == ' ')) length--;
    if (length == 0) continue;
    char first = line[0];
    if (first == '#') {
      char *end;
      errno = 0;
      unsigned long long t = strtoull(line + 1, &end, 10);
      if (errno || end != line + length) fail("unparsed time", line);
      if (time_seen && t < now) fail("time runs backwards", line);
      now = t;
      time_seen = 1;
      if (now > window_to) break;
    } else if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
      int index = find_code(code_key(line + 1, length - 1));
      if (index >= 0) apply(index, line, 1, now);
    } else if (first == 'b' || first == 'B') {
      char *space = memchr(line, ' ', length);
      if (!space) fail("unparsed vector change", line);
      int index = find_code(code_key(space + 1, line + length - space - 1));
      if (index >= 0) apply(index, line + 1, space - line - 1, now);
    } else if (first == 'r' || first == 'R' || first == 's' || first == 'S' || first == '$') {
      continue;
    } else {
      fail("unparsed line", line);
    }
  }
  while (fread(buffer, 1, sizeof buffer, file) > 0) {
  }
  if (ferror(file)) fail("read error", input);
  if (!time_seen || now < window_to) fail("the dump ends before the window does", input);
  for (int i = 0; i < bit_count; i++) close_interval(&bits[i], window_to);

  // SUMMARY
  // Only the nets are judged: a cell model's own wires, such as its timing-check notifier, may stay unknown.
  uint64_t toggles = 0;
  uint64_t unknown_time = 0;
  int nets = 0;
  int unknown_nets = 0;
  for (int i = 0; i < name_count; i++) {
    if (names[i].instance >= 0) continue;
    const Bit *b = &bits[names[i].bit];
    nets++;
    toggles += b->toggles;
    unknown_time += b->time[2];
    if (b->time[2] > 0) unknown_nets++;
  }
  uint64_t span = window_to - window_from;
  printf("activity: %d nets in %s, %d cells below it with %d ports and wires\n", nets, scope, instance_count,
         name_count - nets);
  printf("activity: window %.3f to %.3f ns, %llu toggles of nets\n", from_ns, to_ns, (unsigned long long)toggles);
  printf("activity: unknown_net_pct %.4f (%d nets unknown for part of the window)\n",
         100.0 * (double)unknown_time / ((double)span * nets), unknown_nets);
  for (int i = 0, listed = 0; i < name_count && listed < 10; i++) {
    if (names[i].instance < 0 && bits[names[i].bit].time[2] > 0) {
      printf("activity: unknown %s for %.3f ns\n", names[i].name, bits[names[i].bit].time[2] * fs_per_unit * 1e-6);
      listed++;
    }
  }

  char *scopes[64];
  int levels = 0;
  char *copy = strdup(scope);
  for (char *part = strtok(copy, "."); part; part = strtok(NULL, ".")) {
    if (levels == 64) fail("scope too deep", scope);
    scopes[levels++] = part;
  }
  write_saif(output, design, scopes, levels);
  return 0;
}

// Sequential three-valued fault simulation with memory models

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

namespace {

enum Op : int8_t { INPUT, CONST0, CONST1, XSRC, BUF, NOT, AND, OR, XOR, MUX };
enum Kind : int32_t { SRAM = 0, REGFILE = 1 };

const uint64_t ALL = ~uint64_t(0);

// Lane 0 is the good machine and lanes 1 to 63 the faulty ones: hi marks a known 1, lo a known 0
struct Value {
  uint64_t hi;
  uint64_t lo;
};

inline Value known(int8_t v) { return v == 1 ? Value{ALL, 0} : v == 0 ? Value{0, ALL} : Value{0, 0}; }
inline Value merge(Value a, Value b) { return {a.hi & b.hi, a.lo & b.lo}; }
inline Value both(Value a, Value b) { return {a.hi & b.hi, a.lo | b.lo}; }
inline Value invert(Value a) { return {a.lo, a.hi}; }
inline Value choose(Value s, Value a, Value b) {
  return {(s.hi & b.hi) | (s.lo & a.hi) | (a.hi & b.hi), (s.hi & b.lo) | (s.lo & a.lo) | (a.lo & b.lo)};
}

// Pin layout of the memories in the flat pin list
//   SRAM: clk, ce, we, addr[8], wd[128], rd[128]
//   REGFILE: rclk, wclk, ren, wen, raddr[7], waddr[7], wdata[64], wmask[64], rd[64]
struct Memory {
  int kind;
  int rows;
  int width;
  int address_bits;
  const int32_t *pins;
};

// Nodes are renumbered in a depth-first topological order, so that a node's inputs sit close to it and every
// node comes after its inputs. Node ids given to and taken from the caller are the original ones.
struct Design {
  int count = 0;
  std::vector<int32_t> index;
  std::vector<int8_t> op;
  std::vector<int32_t> fanin_start;
  std::vector<int32_t> fanin;
  std::vector<int32_t> fanout_start;
  std::vector<int32_t> fanout;
  std::vector<int32_t> state;
  std::vector<int32_t> capture;
  std::vector<int32_t> inputs;
  std::vector<int32_t> outputs;
  std::vector<int32_t> memory_pins;
  std::vector<Memory> memories;
  std::vector<uint8_t> source;
};

struct Machine {
  const Design *design;
  std::vector<Value> values;
  std::vector<Value> held;
  std::vector<std::vector<Value>> cells;
  std::vector<uint64_t> lost;
  std::vector<uint64_t> force_mask, force_hi, force_lo;
  std::vector<int32_t> forced;
  std::vector<uint64_t> dirty;
  bool fresh = true;

  explicit Machine(const Design *d) : design(d) {
    values.assign(d->count, Value{0, 0});
    held.assign(d->state.size(), Value{0, 0});
    for (const Memory &m : d->memories) cells.emplace_back(size_t(m.rows) * m.width, Value{0, 0});
    lost.assign(d->memories.size(), 0);
    force_mask.assign(d->count, 0);
    force_hi.assign(d->count, 0);
    force_lo.assign(d->count, 0);
    dirty.assign(d->count / 64 + 1, 0);
  }

  // Every flop and memory word starts unknown
  void restart() {
    std::fill(values.begin(), values.end(), Value{0, 0});
    for (auto &array : cells) std::fill(array.begin(), array.end(), Value{0, 0});
    std::fill(lost.begin(), lost.end(), 0);
    fresh = true;
  }

  // Faults by original node id, one lane each from lane 1
  void set_faults(int count, const int32_t *site, const int8_t *stuck) {
    for (int32_t node : forced) force_mask[node] = force_hi[node] = force_lo[node] = 0;
    forced.clear();
    for (int i = 0; i < count; i++) {
      uint64_t bit = uint64_t(1) << (i + 1);
      int node = design->index[site[i]];
      if (!force_mask[node]) forced.push_back(node);
      force_mask[node] |= bit;
      if (stuck[i]) force_hi[node] |= bit; else force_lo[node] |= bit;
    }
  }

  inline Value force(int node, Value v) const {
    uint64_t mask = force_mask[node];
    if (mask) {
      v.hi = (v.hi & ~mask) | force_hi[node];
      v.lo = (v.lo & ~mask) | force_lo[node];
    }
    return v;
  }

  inline void mark_fanout(int node) {
    const Design &d = *design;
    for (int k = d.fanout_start[node]; k < d.fanout_start[node + 1]; k++) {
      int next = d.fanout[k];
      dirty[next >> 6] |= uint64_t(1) << (next & 63);
    }
  }

  // A source takes a new value; its loads are evaluated again only when it changes
  inline void drive(int node, Value v) {
    v = force(node, v);
    Value &old = values[node];
    if (fresh || old.hi != v.hi || old.lo != v.lo) {
      old = v;
      mark_fanout(node);
    }
  }

  inline Value compute(int node) const {
    const Design &d = *design;
    const Value *v = values.data();
    const int32_t *in = d.fanin.data() + d.fanin_start[node];
    int n = d.fanin_start[node + 1] - d.fanin_start[node];
    Value r;
    switch (d.op[node]) {
      case CONST0: r = {0, ALL}; break;
      case CONST1: r = {ALL, 0}; break;
      case BUF: r = v[in[0]]; break;
      case NOT: r = invert(v[in[0]]); break;
      case AND:
        r = {ALL, 0};
        for (int i = 0; i < n; i++) r = both(r, v[in[i]]);
        break;
      case OR:
        r = {0, ALL};
        for (int i = 0; i < n; i++) r = {r.hi | v[in[i]].hi, r.lo & v[in[i]].lo};
        break;
      case XOR:
        r = v[in[0]];
        for (int i = 1; i < n; i++) {
          Value b = v[in[i]];
          r = {(r.hi & b.lo) | (r.lo & b.hi), (r.hi & b.hi) | (r.lo & b.lo)};
        }
        break;
      case MUX: r = choose(v[in[0]], v[in[1]], v[in[2]]); break;
      default: r = {0, 0}; break;
    }
    return r;
  }

  // Event-driven evaluation in index order: loads always come later than their inputs
  void evaluate() {
    const Design &d = *design;
    if (fresh) {
      for (int32_t node : forced)
        if (d.source[node]) values[node] = force(node, values[node]);
      for (int node = 0; node < d.count; node++)
        if (!d.source[node]) dirty[node >> 6] |= uint64_t(1) << (node & 63);
    }
    size_t words = dirty.size();
    for (size_t w = 0; w < words; w++) {
      while (dirty[w]) {
        int bit = __builtin_ctzll(dirty[w]);
        dirty[w] &= dirty[w] - 1;
        int node = int(w * 64 + bit);
        if (d.source[node]) continue;
        Value r = force(node, compute(node));
        Value &old = values[node];
        if (fresh || old.hi != r.hi || old.lo != r.lo) {
          old = r;
          mark_fanout(node);
        }
      }
    }
    fresh = false;
  }

  // Address of each lane; lanes with an unknown bit are left out of the known mask
  static uint64_t addresses(const Value *v, const int32_t *bits, int count, uint32_t *address) {
    uint64_t sure = ALL;
    for (int b = 0; b < count; b++) sure &= v[bits[b]].hi | v[bits[b]].lo;
    for (int lane = 0; lane < 64; lane++) {
      uint32_t a = 0;
      for (int b = 0; b < count; b++) a |= uint32_t((v[bits[b]].hi >> lane) & 1) << b;
      address[lane] = a;
    }
    return sure;
  }

  // Lanes of a mask grouped by address, so that a row is visited once for all lanes that share it
  struct Group {
    uint32_t row;
    uint64_t lanes;
  };

  static int group(uint64_t lanes, const uint32_t *address, Group *groups) {
    int count = 0;
    while (lanes) {
      int lane = __builtin_ctzll(lanes);
      uint32_t row = address[lane];
      uint64_t same = 0;
      for (uint64_t rest = lanes; rest; rest &= rest - 1) {
        int other = __builtin_ctzll(rest);
        if (address[other] == row) same |= uint64_t(1) << other;
      }
      groups[count++] = {row, same};
      lanes &= ~same;
    }
    return count;
  }

  // A lane that loses track of its rows reads X everywhere until a known write; give it X rows then
  void recover(int index, uint64_t lanes) {
    lanes &= lost[index];
    if (!lanes) return;
    for (Value &cell : cells[index]) {
      cell.hi &= ~lanes;
      cell.lo &= ~lanes;
    }
    lost[index] &= ~lanes;
  }

  void read_rows(int index, const Memory &m, uint64_t lanes, const uint32_t *address, bool inverted,
                 std::vector<Value> &out) {
    Group groups[64];
    int count = group(lanes & ~lost[index], address, groups);
    const Value *array = cells[index].data();
    for (int g = 0; g < count; g++) {
      const Value *row = array + size_t(groups[g].row) * m.width;
      uint64_t lane = groups[g].lanes;
      for (int b = 0; b < m.width; b++) {
        Value c = inverted ? invert(row[b]) : row[b];
        out[b].hi |= c.hi & lane;
        out[b].lo |= c.lo & lane;
      }
    }
  }

  // Rising edge of a memory: reads take the rows as they were before the edge's writes
  void memory_edge(int index, std::vector<Value> &data) {
    const Memory &m = design->memories[index];
    const Value *v = values.data();
    const int32_t *p = m.pins;
    const int32_t *rd = m.kind == SRAM ? p + 3 + m.address_bits + m.width : p + 4 + 2 * m.address_bits + 2 * m.width;
    uint32_t read_address[64], write_address[64];
    std::vector<Value> next(m.width, Value{0, 0});
    Group groups[64];

    if (m.kind == SRAM) {
      Value clock = v[p[0]], ce = v[p[1]], we = v[p[2]];
      const int32_t *addr = p + 3, *wd = p + 3 + m.address_bits;
      uint64_t sure = addresses(v, addr, m.address_bits, read_address);
      Value reading = both(ce, invert(we)), writing = both(ce, we);

      // Read data: kept without an edge, the row on a known read, X otherwise
      uint64_t good_read = clock.hi & reading.hi & sure;
      read_rows(index, m, good_read, read_address, false, next);
      for (int b = 0; b < m.width; b++) {
        next[b].hi |= v[rd[b]].hi & clock.lo;
        next[b].lo |= v[rd[b]].lo & clock.lo;
      }

      // Write the whole row; a write that may or may not happen leaves the differing bits unknown
      uint64_t firm = clock.hi & writing.hi;
      uint64_t maybe = ~clock.lo & ~writing.lo & ~firm;
      lost[index] |= (firm | maybe) & ~sure;
      recover(index, firm & sure);
      int count = group((firm | maybe) & sure & ~lost[index], read_address, groups);
      Value *array = cells[index].data();
      for (int g = 0; g < count; g++) {
        Value *row = array + size_t(groups[g].row) * m.width;
        uint64_t set = groups[g].lanes & firm, blur = groups[g].lanes & maybe;
        for (int b = 0; b < m.width; b++) {
          Value w = v[wd[b]];
          row[b].hi = (row[b].hi & ~set & ~(blur & ~w.hi)) | (w.hi & set);
          row[b].lo = (row[b].lo & ~set & ~(blur & ~w.lo)) | (w.lo & set);
        }
      }
    } else {
      Value rclock = v[p[0]], wclock = v[p[1]], ren = v[p[2]], wen = v[p[3]];
      const int32_t *raddr = p + 4, *waddr = p + 4 + m.address_bits;
      const int32_t *wdata = p + 4 + 2 * m.address_bits, *wmask = wdata + m.width;
      uint64_t read_sure = addresses(v, raddr, m.address_bits, read_address);
      uint64_t write_sure = addresses(v, waddr, m.address_bits, write_address);

      // Same-row read and write returns the inverted row
      uint64_t same = 0;
      for (int lane = 0; lane < 64; lane++)
        if (read_address[lane] == write_address[lane]) same |= uint64_t(1) << lane;
      uint64_t both_sure = read_sure & write_sure;
      Value collision = both(both(ren, wen), Value{same & both_sure, ~same & both_sure});
      uint64_t plain = rclock.hi & ren.hi & collision.lo & read_sure;
      uint64_t flipped = rclock.hi & collision.hi & read_sure;
      read_rows(index, m, plain, read_address, false, next);
      read_rows(index, m, flipped, read_address, true, next);
      for (int b = 0; b < m.width; b++) {
        next[b].hi |= v[rd[b]].hi & rclock.lo;
        next[b].lo |= v[rd[b]].lo & rclock.lo;
      }

      // Masked write
      uint64_t firm = wclock.hi & wen.hi;
      uint64_t maybe = ~wclock.lo & ~wen.lo & ~firm;
      lost[index] |= (firm | maybe) & ~write_sure;
      recover(index, firm & write_sure);
      int count = group((firm | maybe) & write_sure & ~lost[index], write_address, groups);
      Value *array = cells[index].data();
      for (int g = 0; g < count; g++) {
        Value *row = array + size_t(groups[g].row) * m.width;
        uint64_t set = groups[g].lanes & firm, blur = groups[g].lanes & maybe;
        for (int b = 0; b < m.width; b++) {
          Value written = choose(v[wmask[b]], row[b], v[wdata[b]]);
          Value after = {(row[b].hi & ~set) | (written.hi & set), (row[b].lo & ~set) | (written.lo & set)};
          after.hi &= ~blur | written.hi;
          after.lo &= ~blur | written.lo;
          row[b] = after;
        }
      }
    }
    data.assign(next.begin(), next.end());
  }

  // The rising edge: flops take their capture values and the memories act on their pins
  void edge(std::vector<std::vector<Value>> &scratch) {
    const Design &d = *design;
    scratch.resize(d.memories.size());
    for (size_t k = 0; k < d.memories.size(); k++) memory_edge(int(k), scratch[k]);
    for (size_t i = 0; i < d.state.size(); i++) held[i] = values[d.capture[i]];
    for (size_t i = 0; i < d.state.size(); i++) drive(d.state[i], held[i]);
    for (size_t k = 0; k < d.memories.size(); k++) {
      const Memory &m = d.memories[k];
      const int32_t *rd = m.kind == SRAM ? m.pins + 3 + m.address_bits + m.width
                                         : m.pins + 4 + 2 * m.address_bits + 2 * m.width;
      for (int b = 0; b < m.width; b++) drive(rd[b], scratch[k][b]);
    }
  }

  void apply(const int8_t *row) {
    const Design &d = *design;
    for (size_t i = 0; i < d.inputs.size(); i++) drive(d.inputs[i], known(row[i]));
  }
};

}  // namespace

extern "C" {

// Returns null when the netlist has a combinational loop
void *seq_new(int count, const int8_t *op, const int32_t *fanin_start, const int32_t *fanin, int state_count,
              const int32_t *state, const int32_t *capture, int input_count, const int32_t *inputs,
              int output_count, const int32_t *outputs, int memory_count, const int32_t *memory_kind,
              const int32_t *memory_pin_start, const int32_t *memory_pins) {
  Design *d = new Design;
  d->count = count;

  // Sources: ports, flop states and memory read data
  std::vector<uint8_t> source(count, 0);
  for (int i = 0; i < count; i++)
    if (op[i] == INPUT) source[i] = 1;
  std::vector<int> kinds(memory_kind, memory_kind + memory_count);
  for (int k = 0; k < memory_count; k++) {
    int width = kinds[k] == SRAM ? 128 : 64, bits = kinds[k] == SRAM ? 8 : 7;
    int offset = kinds[k] == SRAM ? 3 + bits + width : 4 + 2 * bits + 2 * width;
    for (int b = 0; b < width; b++) source[memory_pins[memory_pin_start[k] + offset + b]] = 1;
  }

  // Depth-first post-order: each node after its inputs; a node met again while open closes a loop
  std::vector<int32_t> order;
  order.reserve(count);
  std::vector<uint8_t> mark(count, 0);
  std::vector<std::pair<int32_t, int32_t>> stack;
  for (int root = 0; root < count; root++) {
    if (mark[root]) continue;
    stack.push_back({root, 0});
    mark[root] = 1;
    while (!stack.empty()) {
      auto &top = stack.back();
      int node = top.first;
      int n = source[node] ? 0 : fanin_start[node + 1] - fanin_start[node];
      if (top.second < n) {
        int next = fanin[fanin_start[node] + top.second++];
        if (mark[next] == 1) {
          delete d;
          return nullptr;
        }
        if (mark[next] == 0) {
          mark[next] = 1;
          stack.push_back({next, 0});
        }
        continue;
      }
      mark[node] = 2;
      order.push_back(node);
      stack.pop_back();
    }
  }
  d->index.assign(count, 0);
  for (int i = 0; i < count; i++) d->index[order[i]] = i;

  // Renumbered graph and its loads
  d->op.resize(count);
  d->source.resize(count);
  d->fanin_start.assign(count + 1, 0);
  for (int i = 0; i < count; i++) {
    int node = order[i];
    d->op[i] = op[node];
    d->source[i] = source[node];
    int n = source[node] ? 0 : fanin_start[node + 1] - fanin_start[node];
    d->fanin_start[i + 1] = d->fanin_start[i] + n;
    for (int k = 0; k < n; k++) d->fanin.push_back(d->index[fanin[fanin_start[node] + k]]);
  }
  d->fanout_start.assign(count + 1, 0);
  for (int32_t node : d->fanin) d->fanout_start[node + 1]++;
  for (int i = 0; i < count; i++) d->fanout_start[i + 1] += d->fanout_start[i];
  d->fanout.assign(d->fanin.size(), 0);
  std::vector<int32_t> fill(d->fanout_start.begin(), d->fanout_start.end() - 1);
  for (int i = 0; i < count; i++)
    for (int k = d->fanin_start[i]; k < d->fanin_start[i + 1]; k++) d->fanout[fill[d->fanin[k]]++] = i;

  auto renumber = [&](const int32_t *nodes, int n) {
    std::vector<int32_t> result(n);
    for (int i = 0; i < n; i++) result[i] = d->index[nodes[i]];
    return result;
  };
  d->state = renumber(state, state_count);
  d->capture = renumber(capture, state_count);
  d->inputs = renumber(inputs, input_count);
  d->outputs = renumber(outputs, output_count);
  d->memory_pins = renumber(memory_pins, memory_pin_start[memory_count]);
  for (int k = 0; k < memory_count; k++) {
    Memory m;
    m.kind = kinds[k];
    m.rows = m.kind == SRAM ? 256 : 128;
    m.width = m.kind == SRAM ? 128 : 64;
    m.address_bits = m.kind == SRAM ? 8 : 7;
    m.pins = d->memory_pins.data() + memory_pin_start[k];
    d->memories.push_back(m);
  }
  return d;
}

void seq_free(void *handle) { delete static_cast<Design *>(handle); }

// Good machine that the stimulus steps one cycle at a time
void *seq_machine_new(void *handle) { return new Machine(static_cast<Design *>(handle)); }

void seq_machine_free(void *machine) { delete static_cast<Machine *>(machine); }

// Apply one cycle's inputs, strobe the outputs (0, 1 or 2 for X) and clock the edge
void seq_machine_step(void *machine, const int8_t *inputs, int8_t *outputs) {
  Machine *m = static_cast<Machine *>(machine);
  thread_local std::vector<std::vector<Value>> scratch;
  m->apply(inputs);
  m->evaluate();
  const Design &d = *m->design;
  for (size_t i = 0; i < d.outputs.size(); i++) {
    Value v = m->values[d.outputs[i]];
    outputs[i] = (v.hi & 1) ? 1 : (v.lo & 1) ? 0 : 2;
  }
  m->edge(scratch);
}

// Stick a node at a value in every lane, so that the stepped machine runs as a faulty one
void seq_machine_inject(void *machine, int node, int stuck) {
  Machine *m = static_cast<Machine *>(machine);
  int index = m->design->index[node];
  if (!m->force_mask[index]) m->forced.push_back(index);
  m->force_mask[index] = ALL;
  m->force_hi[index] = stuck ? ALL : 0;
  m->force_lo[index] = stuck ? 0 : ALL;
}

// Value of any node in the good machine after the last step
void seq_machine_peek(void *machine, int count, const int32_t *nodes, int8_t *values) {
  Machine *m = static_cast<Machine *>(machine);
  for (int i = 0; i < count; i++) {
    Value v = m->values[m->design->index[nodes[i]]];
    values[i] = (v.hi & 1) ? 1 : (v.lo & 1) ? 0 : 2;
  }
}

// Fault simulation of the whole stimulus, 63 faults a pass. watch[i] holds one bit per observation set for
// output i. first[f * sets + s] gets the first cycle at which set s shows fault f (-1 if never), and
// unknown[f * sets + s] the first cycle at which it shows X where the good machine is known.
// good gets the good machine's outputs at every strobe.
void seq_faults(void *handle, int cycles, const int8_t *stimulus, int fault_count, const int32_t *site,
                const int8_t *stuck, const int8_t *watch, int sets, int32_t *first, int32_t *unknown, int8_t *good,
                int threads) {
  Design *d = static_cast<Design *>(handle);
  int groups = (fault_count + 62) / 63;
  if (groups == 0) groups = 1;
  std::atomic<int> next_group(0);
  int inputs = int(d->inputs.size()), outputs = int(d->outputs.size());
  auto work = [&]() {
    Machine machine(d);
    std::vector<std::vector<Value>> scratch;
    std::vector<uint64_t> seen(sets), blurred(sets);
    while (true) {
      int g = next_group.fetch_add(1);
      if (g >= groups) break;
      int start = g * 63, count = std::max(0, std::min(63, fault_count - start));
      machine.restart();
      machine.set_faults(count, site + start, stuck + start);
      uint64_t lanes = count == 63 ? ~uint64_t(1) : ((uint64_t(1) << (count + 1)) - 2);
      std::fill(seen.begin(), seen.end(), 0);
      std::fill(blurred.begin(), blurred.end(), 0);
      for (int f = 0; f < count; f++)
        for (int s = 0; s < sets; s++) first[size_t(start + f) * sets + s] = unknown[size_t(start + f) * sets + s] = -1;
      for (int cycle = 0; cycle < cycles; cycle++) {
        machine.apply(stimulus + size_t(cycle) * inputs);
        machine.evaluate();
        for (int i = 0; i < outputs; i++) {
          Value v = machine.values[d->outputs[i]];
          if (g == 0) good[size_t(cycle) * outputs + i] = (v.hi & 1) ? 1 : (v.lo & 1) ? 0 : 2;
          uint64_t good_hi = (v.hi & 1) ? ALL : 0, good_lo = (v.lo & 1) ? ALL : 0;
          uint64_t differ = ((good_hi & v.lo) | (good_lo & v.hi)) & lanes;
          uint64_t blur = (good_hi | good_lo) & ~(v.hi | v.lo) & lanes;
          if (!(differ | blur)) continue;
          for (int s = 0; s < sets; s++) {
            if (!((watch[i] >> s) & 1)) continue;
            uint64_t fresh = differ & ~seen[s];
            for (; fresh; fresh &= fresh - 1) first[size_t(start + __builtin_ctzll(fresh) - 1) * sets + s] = cycle;
            seen[s] |= differ;
            uint64_t new_blur = blur & ~blurred[s];
            for (; new_blur; new_blur &= new_blur - 1)
              unknown[size_t(start + __builtin_ctzll(new_blur) - 1) * sets + s] = cycle;
            blurred[s] |= blur;
          }
        }
        // Stop once every fault of the pass shows in every set, except on the pass that keeps the good trace
        bool done = g != 0;
        for (int s = 0; s < sets && done; s++) done = (seen[s] & lanes) == lanes;
        if (done) break;
        machine.edge(scratch);
      }
    }
  };
  threads = std::max(1, threads);
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work);
  for (auto &thread : pool) thread.join();
}

}  // extern "C"

// Three-valued stuck-at fault simulation

#include <algorithm>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

namespace {

enum Op : int8_t { INPUT, CONST0, CONST1, XSRC, BUF, NOT, AND, OR, XOR, MUX };

const uint64_t ALL = ~uint64_t(0);

// A value holds 64 patterns: hi marks a known 1, lo a known 0, neither an X
struct Value {
  uint64_t hi;
  uint64_t lo;
};

struct Model {
  int count = 0;
  std::vector<int8_t> op;
  std::vector<int32_t> fanin_start;
  std::vector<int32_t> fanin;
  std::vector<int32_t> fanout_start;
  std::vector<int32_t> fanout;
  std::vector<int32_t> level;
  std::vector<int32_t> order;
  std::vector<uint8_t> observed;
  std::vector<Value> good;
  int max_level = 0;
};

inline Value evaluate(const Model &model, int node, const Value *values) {
  const int32_t *in = model.fanin.data() + model.fanin_start[node];
  int count = model.fanin_start[node + 1] - model.fanin_start[node];
  Value result;
  switch (model.op[node]) {
    case CONST0: result = {0, ALL}; break;
    case CONST1: result = {ALL, 0}; break;
    case XSRC: result = {0, 0}; break;
    case BUF: result = values[in[0]]; break;
    case NOT: result = {values[in[0]].lo, values[in[0]].hi}; break;
    case AND:
      result = {ALL, 0};
      for (int i = 0; i < count; i++) {
        result.hi &= values[in[i]].hi;
        result.lo |= values[in[i]].lo;
      }
      break;
    case OR:
      result = {0, ALL};
      for (int i = 0; i < count; i++) {
        result.hi |= values[in[i]].hi;
        result.lo &= values[in[i]].lo;
      }
      break;
    case XOR:
      result = values[in[0]];
      for (int i = 1; i < count; i++) {
        Value b = values[in[i]];
        result = {(result.hi & b.lo) | (result.lo & b.hi), (result.hi & b.hi) | (result.lo & b.lo)};
      }
      break;
    case MUX: {
      // Select, then the value when the select is 0, then the value when it is 1
      Value s = values[in[0]], a = values[in[1]], b = values[in[2]];
      result.hi = (s.hi & b.hi) | (s.lo & a.hi) | (a.hi & b.hi);
      result.lo = (s.hi & b.lo) | (s.lo & a.lo) | (a.lo & b.lo);
      break;
    }
    default: result = values[node]; break;
  }
  return result;
}

inline Value forced(int value) { return value ? Value{ALL, 0} : Value{0, ALL}; }

}  // namespace

extern "C" {

void *model_new(int count, const int8_t *op, const int32_t *fanin_start, const int32_t *fanin) {
  Model *model = new Model;
  model->count = count;
  model->op.assign(op, op + count);
  model->fanin_start.assign(fanin_start, fanin_start + count + 1);
  model->fanin.assign(fanin, fanin + fanin_start[count]);

  // Fanout lists
  std::vector<int32_t> fanout_count(count + 1, 0);
  for (int32_t node : model->fanin) fanout_count[node]++;
  model->fanout_start.assign(count + 1, 0);
  for (int i = 0; i < count; i++) model->fanout_start[i + 1] = model->fanout_start[i] + fanout_count[i];
  model->fanout.assign(model->fanout_start[count], 0);
  std::vector<int32_t> fill(model->fanout_start.begin(), model->fanout_start.end() - 1);
  for (int node = 0; node < count; node++)
    for (int k = fanin_start[node]; k < fanin_start[node + 1]; k++) model->fanout[fill[fanin[k]]++] = node;

  // Levels by a topological sort; a loop leaves nodes unlevelled
  model->level.assign(count, -1);
  std::vector<int32_t> pending(count);
  std::vector<int32_t> ready;
  for (int node = 0; node < count; node++) {
    pending[node] = fanin_start[node + 1] - fanin_start[node];
    if (pending[node] == 0) {
      model->level[node] = 0;
      ready.push_back(node);
    }
  }
  size_t head = 0;
  while (head < ready.size()) {
    int node = ready[head++];
    model->order.push_back(node);
    for (int k = model->fanout_start[node]; k < model->fanout_start[node + 1]; k++) {
      int next = model->fanout[k];
      model->level[next] = std::max(model->level[next], model->level[node] + 1);
      if (--pending[next] == 0) ready.push_back(next);
    }
  }
  for (int node = 0; node < count; node++) model->max_level = std::max(model->max_level, model->level[node]);
  model->observed.assign(count, 0);
  model->good.assign(count, Value{0, 0});
  return model;
}

int model_levelled(void *handle) {
  Model *model = static_cast<Model *>(handle);
  return static_cast<int>(model->order.size());
}

void model_levels(void *handle, int32_t *level) {
  Model *model = static_cast<Model *>(handle);
  std::copy(model->level.begin(), model->level.end(), level);
}

void model_free(void *handle) { delete static_cast<Model *>(handle); }

void model_set_op(void *handle, int count, const int32_t *nodes, const int8_t *op) {
  Model *model = static_cast<Model *>(handle);
  for (int i = 0; i < count; i++) model->op[nodes[i]] = op[i];
}

void model_set_observed(void *handle, int count, const int32_t *nodes) {
  Model *model = static_cast<Model *>(handle);
  std::fill(model->observed.begin(), model->observed.end(), 0);
  for (int i = 0; i < count; i++) model->observed[nodes[i]] = 1;
}

// Good-machine simulation of 64 patterns; sources get hi and lo words in the order given
void good_sim(void *handle, int source_count, const int32_t *sources, const uint64_t *hi, const uint64_t *lo,
              int read_count, const int32_t *read_nodes, uint64_t *read_hi, uint64_t *read_lo) {
  Model *model = static_cast<Model *>(handle);
  Value *values = model->good.data();
  for (int i = 0; i < source_count; i++) values[sources[i]] = {hi[i], lo[i]};
  for (int node : model->order) {
    if (model->op[node] == INPUT) continue;
    values[node] = evaluate(*model, node, values);
  }
  for (int i = 0; i < read_count; i++) {
    read_hi[i] = values[read_nodes[i]].hi;
    read_lo[i] = values[read_nodes[i]].lo;
  }
}

// Single-fault propagation against the last good simulation; detect[i] gets the patterns that detect fault i
void fault_sim(void *handle, int fault_count, const int32_t *site, const int8_t *stuck, const uint8_t *active,
               uint64_t pattern_mask, uint64_t *detect, int threads) {
  Model *model = static_cast<Model *>(handle);
  const Value *good = model->good.data();
  threads = std::max(1, threads);
  auto work = [&](int first, int last) {
    std::vector<Value> faulty(model->count);
    std::vector<int32_t> stamp(model->count, -1);
    std::vector<int32_t> queued(model->count, -1);
    std::vector<std::vector<int32_t>> bucket(model->max_level + 1);
    for (int f = first; f < last; f++) {
      detect[f] = 0;
      if (!active[f]) continue;
      int node = site[f];
      Value value = forced(stuck[f]);
      Value g = good[node];
      if (((value.hi ^ g.hi) | (value.lo ^ g.lo)) & pattern_mask) {
      } else {
        continue;
      }
      faulty[node] = value;
      stamp[node] = f;
      uint64_t found = 0;
      if (model->observed[node]) found |= ((g.hi & value.lo) | (g.lo & value.hi));
      int low = model->max_level + 1, high = -1;
      auto push_fanout = [&](int from) {
        for (int k = model->fanout_start[from]; k < model->fanout_start[from + 1]; k++) {
          int next = model->fanout[k];
          if (queued[next] == f || next == node) continue;
          queued[next] = f;
          int l = model->level[next];
          bucket[l].push_back(next);
          low = std::min(low, l);
          high = std::max(high, l);
        }
      };
      push_fanout(node);
      for (int l = low; l <= high; l++) {
        for (size_t k = 0; k < bucket[l].size(); k++) {
          int current = bucket[l][k];
          // Inputs read the faulty value where one is set for this fault
          const int32_t *in = model->fanin.data() + model->fanin_start[current];
          int count = model->fanin_start[current + 1] - model->fanin_start[current];
          Value local[8] = {};
          std::vector<Value> spill;
          Value *inputs = local;
          if (count > 8) {
            spill.resize(count);
            inputs = spill.data();
          }
          for (int i = 0; i < count; i++) inputs[i] = stamp[in[i]] == f ? faulty[in[i]] : good[in[i]];
          // Evaluate on a small frame of the inputs
          Value result;
          switch (model->op[current]) {
            case BUF: result = inputs[0]; break;
            case NOT: result = {inputs[0].lo, inputs[0].hi}; break;
            case AND:
              result = {ALL, 0};
              for (int i = 0; i < count; i++) {
                result.hi &= inputs[i].hi;
                result.lo |= inputs[i].lo;
              }
              break;
            case OR:
              result = {0, ALL};
              for (int i = 0; i < count; i++) {
                result.hi |= inputs[i].hi;
                result.lo &= inputs[i].lo;
              }
              break;
            case XOR:
              result = inputs[0];
              for (int i = 1; i < count; i++) {
                Value b = inputs[i];
                result = {(result.hi & b.lo) | (result.lo & b.hi), (result.hi & b.hi) | (result.lo & b.lo)};
              }
              break;
            case MUX: {
              Value s = inputs[0], a = inputs[1], b = inputs[2];
              result.hi = (s.hi & b.hi) | (s.lo & a.hi) | (a.hi & b.hi);
              result.lo = (s.hi & b.lo) | (s.lo & a.lo) | (a.lo & b.lo);
              break;
            }
            default: result = good[current]; break;
          }
          Value gc = good[current];
          if (((result.hi ^ gc.hi) | (result.lo ^ gc.lo)) == 0) continue;
          faulty[current] = result;
          stamp[current] = f;
          if (model->observed[current]) found |= ((gc.hi & result.lo) | (gc.lo & result.hi));
          push_fanout(current);
        }
        bucket[l].clear();
      }
      detect[f] = found & pattern_mask;
    }
  };
  std::vector<std::thread> pool;
  int chunk = (fault_count + threads - 1) / threads;
  for (int t = 0; t < threads; t++) {
    int first = t * chunk, last = std::min(fault_count, first + chunk);
    if (first >= last) break;
    pool.emplace_back(work, first, last);
  }
  for (auto &thread : pool) thread.join();
}

// Sequential simulation of shift cycles, one faulty machine a bit (lane 0 is the good machine).
// Each group of up to 63 faults evaluates only its own nodes, in order; every other node stays X.
// detected gets a flag for each fault and watched node, unknown a flag where the faulty machine gave an X
// at a compared bit that the good machine knows.
// States take their next values from the capture nodes; sources change by cycle as given.
void shift_sim(void *handle, int state_count, const int32_t *state, const int32_t *next_state,
               int source_count, const int32_t *sources, int cycles, const int8_t *source_values,
               int watch_count, const int32_t *watch, const int8_t *compare, int initial,
               int group_count, const int32_t *group_faults, const int64_t *node_start, const int32_t *node_count,
               const int32_t *nodes,
               const int32_t *site, const int8_t *stuck, uint8_t *detected, uint8_t *unknown, int8_t *good_trace,
               int threads) {
  Model *model = static_cast<Model *>(handle);
  threads = std::max(1, threads);
  Value start = initial == 1 ? Value{ALL, 0} : initial == 0 ? Value{0, ALL} : Value{0, 0};
  auto run_group = [&](int group, std::vector<Value> &values, std::vector<Value> &held,
                       std::vector<uint64_t> &force_hi, std::vector<uint64_t> &force_lo,
                       std::vector<uint64_t> &force_mask) {
    int first = group_faults[group], last = group_faults[group + 1];
    const int32_t *order = nodes + node_start[group];
    int order_count = node_count[group];
    std::fill(values.begin(), values.end(), Value{0, 0});
    for (int f = first; f < last; f++) {
      uint64_t bit = uint64_t(1) << (f - first + 1);
      force_mask[site[f]] |= bit;
      if (stuck[f]) force_hi[site[f]] |= bit; else force_lo[site[f]] |= bit;
    }
    for (int i = 0; i < state_count; i++) values[state[i]] = start;
    std::vector<uint64_t> found(watch_count, 0);
    std::vector<uint64_t> lost(watch_count, 0);
    for (int cycle = 0; cycle < cycles; cycle++) {
      for (int i = 0; i < source_count; i++) {
        int8_t v = source_values[(size_t)cycle * source_count + i];
        values[sources[i]] = v == 1 ? Value{ALL, 0} : v == 0 ? Value{0, ALL} : Value{0, 0};
      }
      for (int k = 0; k < order_count; k++) {
        int node = order[k];
        if (model->op[node] != INPUT) values[node] = evaluate(*model, node, values.data());
        uint64_t mask = force_mask[node];
        if (mask) {
          values[node].hi = (values[node].hi & ~mask) | force_hi[node];
          values[node].lo = (values[node].lo & ~mask) | force_lo[node];
        }
      }
      for (int i = 0; i < watch_count; i++) {
        Value v = values[watch[i]];
        if (group == 0) good_trace[(size_t)cycle * watch_count + i] = (v.hi & 1) ? 1 : (v.lo & 1) ? 0 : 2;
        if (!compare[(size_t)cycle * watch_count + i]) continue;
        uint64_t good_hi = (v.hi & 1) ? ALL : 0, good_lo = (v.lo & 1) ? ALL : 0;
        found[i] |= (good_hi & v.lo) | (good_lo & v.hi);
        lost[i] |= (good_hi | good_lo) & ~(v.hi | v.lo);
      }
      for (int i = 0; i < state_count; i++) held[i] = values[next_state[i]];
      for (int i = 0; i < state_count; i++) {
        values[state[i]] = held[i];
        uint64_t mask = force_mask[state[i]];
        if (mask) {
          values[state[i]].hi = (values[state[i]].hi & ~mask) | force_hi[state[i]];
          values[state[i]].lo = (values[state[i]].lo & ~mask) | force_lo[state[i]];
        }
      }
    }
    for (int f = first; f < last; f++) {
      for (int i = 0; i < watch_count; i++) {
        detected[(size_t)f * watch_count + i] = (found[i] >> (f - first + 1)) & 1;
        unknown[(size_t)f * watch_count + i] = (lost[i] >> (f - first + 1)) & 1;
      }
      force_mask[site[f]] = force_hi[site[f]] = force_lo[site[f]] = 0;
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back([&, t]() {
      std::vector<Value> values(model->count, Value{0, 0});
      std::vector<Value> held(state_count);
      std::vector<uint64_t> force_hi(model->count, 0), force_lo(model->count, 0), force_mask(model->count, 0);
      for (int group = t; group < group_count; group += threads)
        run_group(group, values, held, force_hi, force_lo, force_mask);
    });
  }
  for (auto &thread : pool) thread.join();
}

}  // extern "C"

// Smoke test of soe_top: drives the bench cases of tests/cases through both
// operand streams and checks results, completion records, counters, the
// register port and a core reset in mid-traffic.
#include "Vsoe_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

using Beat = std::vector<uint32_t>;

namespace {

int failures = 0;

void fail(const std::string &text) {
  if (failures < 20) {
    std::printf("FAIL: %s\n", text.c_str());
  }
  failures++;
}

Beat parse_beat(const std::string &hex) {
  Beat beat(8, 0);
  for (int word = 0; word < 8; word++) {
    beat[7 - word] = static_cast<uint32_t>(std::stoul(hex.substr(8 * word, 8), nullptr, 16));
  }
  return beat;
}

std::vector<Beat> read_beats(const std::string &path) {
  std::vector<Beat> beats;
  std::ifstream file(path);
  std::string line;
  while (std::getline(file, line)) {
    if (line.size() >= 64) {
      beats.push_back(parse_beat(line));
    }
  }
  return beats;
}

struct Item {
  uint64_t desc;
  size_t offset;
  size_t beats;
};

std::vector<Item> read_items(const std::string &path) {
  std::vector<Item> items;
  std::ifstream file(path);
  std::string desc;
  std::string offset;
  std::string count;
  while (file >> desc >> offset >> count) {
    items.push_back({std::stoull(desc, nullptr, 16), std::stoul(offset, nullptr, 16), std::stoul(count, nullptr, 16)});
  }
  return items;
}

struct Case {
  std::string name;
  std::vector<Item> a;
  std::vector<Item> b;
  std::vector<Beat> beats;
  std::vector<Item> results;
  std::vector<Beat> expect;
  std::vector<uint64_t> records;
  std::map<std::string, uint32_t> counters;
};

Case load_case(const std::string &root, const std::string &name) {
  Case c;
  std::string folder = root + "/" + name + "/";
  c.name = name;
  c.a = read_items(folder + "a.txt");
  c.b = read_items(folder + "b.txt");
  c.beats = read_beats(folder + "beats.hex");
  c.results = read_items(folder + "res.txt");
  c.expect = read_beats(folder + "expect.hex");
  std::ifstream cmp(folder + "cmp.txt");
  std::string word;
  while (cmp >> word) {
    c.records.push_back(std::stoull(word, nullptr, 16));
  }
  std::ifstream info(folder + "info.txt");
  std::string line;
  while (std::getline(info, line)) {
    if (line.rfind("counters ", 0) == 0) {
      std::istringstream fields(line.substr(9));
      std::string field;
      while (fields >> field) {
        size_t equal = field.find('=');
        c.counters[field.substr(0, equal)] = static_cast<uint32_t>(std::stoul(field.substr(equal + 1)));
      }
    }
  }
  if (c.a.empty() || c.results.size() * 0 != 0) {
    std::printf("cannot read case %s\n", name.c_str());
    std::exit(2);
  }
  return c;
}

// One operand stream: the descriptor and data channels run independently
struct Source {
  std::vector<Item> items;
  std::vector<size_t> beat_index;
  std::vector<bool> beat_last;
  std::vector<size_t> beat_item;
  size_t next_desc = 0;
  size_t next_beat = 0;
  bool desc_valid = false;
  bool data_valid = false;
  int gap = 0;
  int pace = 0;

  void load(const std::vector<Item> &stream) {
    items = stream;
    beat_index.clear();
    beat_last.clear();
    beat_item.clear();
    for (size_t i = 0; i < items.size(); i++) {
      for (size_t n = 0; n < items[i].beats; n++) {
        beat_index.push_back(items[i].offset + n);
        beat_last.push_back(n + 1 == items[i].beats);
        beat_item.push_back(i);
      }
    }
    next_desc = 0;
    next_beat = 0;
    desc_valid = false;
    data_valid = false;
  }

  bool done() const { return next_desc == items.size() && next_beat == beat_index.size(); }
};

// An output channel's offer at the last clock edge
struct Offer {
  bool waiting = false;
  std::vector<uint32_t> payload;
};

struct Sink {
  std::vector<uint64_t> descs;
  std::vector<Beat> beats;
  std::vector<bool> lasts;
  std::vector<uint64_t> records;
  std::vector<size_t> results_at_record;
  std::vector<uint64_t> last_cycles;
  size_t results_done = 0;
};

class Bench {
 public:
  Bench() : top(new Vsoe_top), rng(1) {}
  ~Bench() {
    top->final();
    delete top;
  }

  Vsoe_top *top;
  std::mt19937 rng;
  uint64_t time_ps = 0;
  uint64_t next_clk = 588;
  uint64_t next_reg = 2500;
  uint64_t cycles = 0;
  Source a;
  Source b;
  Sink sink;
  const Case *current = nullptr;
  int ready_percent = 100;
  bool bursts = false;
  bool burst_ready[3] = {true, true, true};
  int valid_percent = 100;
  size_t first_beats_seen = 0;
  std::vector<uint64_t> a_first_cycles;
  bool in_result = false;

  // Consumer patterns: res_ready held low until a cycle, or each output
  // channel taking at most one transfer in take_interval cycles
  uint64_t hold_res_until = 0;
  int take_interval = 0;
  uint64_t taken_at[3] = {0, 0, 0};
  Offer desc_offer;
  Offer beat_offer;
  Offer record_offer;

  // Register port driver, on reg_clk
  enum { REG_IDLE, REG_WAIT_ACK, REG_WAIT_LOW } reg_state = REG_IDLE;
  bool reg_busy = false;
  uint32_t reg_result = 0;

  bool chance(int percent) { return static_cast<int>(rng() % 100) < percent; }

  void set_beat(VlWide<8> &port, const Beat &beat) {
    for (int w = 0; w < 8; w++) {
      port[w] = beat[w];
    }
  }

  void reset_all() {
    // The reset synchronizers assert on a falling edge
    top->clk = 0;
    top->reg_clk = 0;
    top->rst_n = 1;
    top->reg_rst_n = 1;
    top->eval();
    top->rst_n = 0;
    top->reg_rst_n = 0;
    // Flip-flops hold random values until the reset has climbed the columns
    Verilated::threadContextp()->assertOn(false);
    top->eval();
    top->scan_en = 0;
    top->test_mode = 0;
    top->scan_in = 0;
    top->opa_desc_valid = 0;
    top->opb_desc_valid = 0;
    top->opa_valid = 0;
    top->opb_valid = 0;
    top->res_desc_ready = 0;
    top->res_ready = 0;
    top->cmp_ready = 0;
    top->reg_req = 0;
    top->reg_write = 0;
    top->reg_addr = 0;
    top->reg_wdata = 0;
    run_ns(60);
    Verilated::threadContextp()->assertOn(true);
    top->rst_n = 1;
    top->reg_rst_n = 1;
    run_ns(60);
  }

  // Advance to the next clock edge of either domain
  void step() {
    uint64_t next = std::min(next_clk, next_reg);
    time_ps = next;
    Verilated::threadContextp()->time(time_ps);
    bool clk_edge = next == next_clk;
    bool reg_edge = next == next_reg;
    bool clk_rise = clk_edge && !top->clk;
    bool reg_rise = reg_edge && !top->reg_clk;
    if (clk_rise) {
      before_clk();
    }
    if (reg_rise) {
      before_reg();
    }
    if (clk_edge) {
      top->clk = !top->clk;
      next_clk += 588;
    }
    if (reg_edge) {
      top->reg_clk = !top->reg_clk;
      next_reg += 2500;
    }
    top->eval();
    if (clk_rise) {
      cycles++;
      drive_streams();
      top->eval();
    }
  }

  void run_ns(uint64_t ns) {
    uint64_t end = time_ps + ns * 1000;
    while (time_ps < end) {
      step();
    }
  }

  // Run to a time between clock edges
  void run_until(uint64_t when) {
    while (std::min(next_clk, next_reg) < when) {
      step();
    }
    time_ps = when;
    Verilated::threadContextp()->time(time_ps);
  }

  void core_reset() {
    current = nullptr;
    top->rst_n = 0;
    run_ns(40);
    top->rst_n = 1;
    run_ns(100);
  }

  void run_cycles(uint64_t count) {
    uint64_t end = cycles + count;
    while (cycles < end) {
      step();
    }
  }

  void check_offer(Offer &offer, const char *channel, bool valid, bool ready, const std::vector<uint32_t> &payload) {
    if (offer.waiting) {
      if (!valid) {
        fail(std::string(channel) + " valid fell without a transfer at cycle " + std::to_string(cycles));
      } else if (payload != offer.payload) {
        fail(std::string(channel) + " payload changed before its transfer at cycle " + std::to_string(cycles));
      }
    }
    offer.waiting = valid && !ready;
    offer.payload = payload;
  }

  // Each output holds valid and its payload until the transfer
  void check_offers() {
    if (!top->rst_n) {
      desc_offer.waiting = false;
      beat_offer.waiting = false;
      record_offer.waiting = false;
      return;
    }
    std::vector<uint32_t> desc = {static_cast<uint32_t>(top->res_desc), static_cast<uint32_t>(top->res_desc >> 32)};
    check_offer(desc_offer, "res_desc", top->res_desc_valid, top->res_desc_ready, desc);
    std::vector<uint32_t> beat(9);
    for (int w = 0; w < 8; w++) {
      beat[w] = top->res_data[w];
    }
    beat[8] = top->res_last;
    check_offer(beat_offer, "res", top->res_valid, top->res_ready, beat);
    std::vector<uint32_t> record = {static_cast<uint32_t>(top->cmp_record), static_cast<uint32_t>(top->cmp_record >> 32)};
    check_offer(record_offer, "cmp", top->cmp_valid, top->cmp_ready, record);
  }

  // Transfers at this rising edge of clk
  void before_clk() {
    check_offers();
    if (top->opa_desc_valid && top->opa_desc_ready) {
      a.next_desc++;
      a.desc_valid = false;
    }
    if (top->opb_desc_valid && top->opb_desc_ready) {
      b.next_desc++;
      b.desc_valid = false;
    }
    if (top->opa_valid && top->opa_ready) {
      if (a.next_beat == 0 || a.beat_last[a.next_beat - 1]) {
        a_first_cycles.push_back(cycles);
      }
      a.next_beat++;
      a.data_valid = false;
    }
    if (top->opb_valid && top->opb_ready) {
      b.next_beat++;
      b.data_valid = false;
    }
    if (top->res_valid && in_result == false && current) {
      size_t index = sink.results_done;
      size_t offered = sink.descs.size() + (top->res_desc_valid ? 1 : 0);
      if (offered < index + 1) {
        fail("result beat offered before its descriptor");
      }
    }
    if (top->res_desc_valid && top->res_desc_ready) {
      sink.descs.push_back(top->res_desc);
      taken_at[0] = cycles;
    }
    if (top->res_valid && top->res_ready) {
      taken_at[1] = cycles;
      Beat beat(8);
      for (int w = 0; w < 8; w++) {
        beat[w] = top->res_data[w];
      }
      sink.beats.push_back(beat);
      sink.lasts.push_back(top->res_last);
      in_result = !top->res_last;
      if (top->res_last) {
        sink.results_done++;
        sink.last_cycles.push_back(cycles);
      }
    }
    if (top->cmp_valid && top->cmp_ready) {
      taken_at[2] = cycles;
      sink.records.push_back(top->cmp_record);
      sink.results_at_record.push_back(std::min(sink.results_done, sink.descs.size()));
    }
  }

  void drive_source(Source &s, bool &desc_valid, uint32_t &desc, bool &data_valid, VlWide<8> &data, bool &last) {
    if (!current) {
      desc_valid = false;
      data_valid = false;
      return;
    }
    uint64_t release = s.pace ? static_cast<uint64_t>(s.pace) : 0;
    if (!s.desc_valid && s.next_desc < s.items.size()) {
      bool released = release == 0 || cycles >= pace_start + release * s.next_desc;
      if (released && chance(valid_percent)) {
        s.desc_valid = true;
      }
    }
    desc_valid = s.desc_valid;
    desc = s.desc_valid ? static_cast<uint32_t>(s.items[s.next_desc].desc) : 0;
    if (!s.data_valid && s.next_beat < s.beat_index.size()) {
      bool released = release == 0 || cycles >= pace_start + release * s.beat_item[s.next_beat];
      if (released && chance(valid_percent)) {
        s.data_valid = true;
      }
    }
    data_valid = s.data_valid;
    if (s.data_valid) {
      set_beat(data, current->beats[s.beat_index[s.next_beat]]);
      last = s.beat_last[s.next_beat];
    }
  }

  uint64_t pace_start = 0;

  void drive_streams() {
    bool desc_valid = false;
    uint32_t desc = 0;
    bool data_valid = false;
    bool last = false;
    drive_source(a, desc_valid, desc, data_valid, top->opa_data, last);
    top->opa_desc_valid = desc_valid;
    top->opa_desc = desc;
    top->opa_valid = data_valid;
    top->opa_last = last;
    desc_valid = false;
    data_valid = false;
    last = false;
    drive_source(b, desc_valid, desc, data_valid, top->opb_data, last);
    top->opb_desc_valid = desc_valid;
    top->opb_desc = desc;
    top->opb_valid = data_valid;
    top->opb_last = last;
    if (take_interval) {
      top->res_desc_ready = cycles >= taken_at[0] + take_interval;
      top->res_ready = cycles >= taken_at[1] + take_interval;
      top->cmp_ready = cycles >= taken_at[2] + take_interval;
    } else if (hold_res_until) {
      top->res_desc_ready = 1;
      top->res_ready = cycles >= hold_res_until;
      top->cmp_ready = 1;
    } else if (bursts) {
      // Each ready holds its level for a while, so one channel can stall
      // for long stretches while the others run
      for (int i = 0; i < 3; i++) {
        if (rng() % 60 == 0) {
          burst_ready[i] = !burst_ready[i];
        }
      }
      top->res_desc_ready = burst_ready[0];
      top->res_ready = burst_ready[1];
      top->cmp_ready = burst_ready[2];
    } else {
      top->res_desc_ready = chance(ready_percent);
      top->res_ready = chance(ready_percent);
      top->cmp_ready = chance(ready_percent);
    }
  }

  // Register transfers, four-phase on levels
  void before_reg() {
    switch (reg_state) {
      case REG_WAIT_ACK:
        if (top->reg_ack) {
          reg_result = top->reg_rdata;
          top->reg_req = 0;
          reg_state = REG_WAIT_LOW;
        }
        break;
      case REG_WAIT_LOW:
        if (!top->reg_ack) {
          reg_state = REG_IDLE;
          reg_busy = false;
        }
        break;
      default:
        break;
    }
  }

  void raise_request(bool write, uint8_t address, uint32_t data) {
    while (reg_busy) {
      step();
    }
    // Raise the request just after a reg_clk rising edge
    while (!(top->reg_clk && next_reg == time_ps + 2500)) {
      step();
    }
    top->reg_write = write;
    top->reg_addr = address;
    top->reg_wdata = data;
    top->reg_req = 1;
    reg_busy = true;
    reg_state = REG_WAIT_ACK;
  }

  uint32_t reg_access(bool write, uint8_t address, uint32_t data) {
    raise_request(write, address, data);
    uint64_t limit = time_ps + 2000000;
    while (reg_busy && time_ps < limit) {
      step();
    }
    if (reg_busy) {
      fail("register access not acknowledged");
    }
    return reg_result;
  }

  uint32_t reg_read(uint8_t address) { return reg_access(false, address, 0); }
  void reg_write(uint8_t address, uint32_t data) { reg_access(true, address, data); }

  void start_case(const Case &c, int pace) {
    current = &c;
    a.load(c.a);
    b.load(c.b);
    a.pace = pace;
    b.pace = pace;
    pace_start = cycles;
    sink = Sink();
    in_result = false;
  }

  bool case_done() const {
    return a.done() && b.done() && sink.records.size() >= current->records.size()
      && sink.descs.size() >= current->results.size();
  }

  void run_case(const Case &c, int pace, uint64_t limit) {
    start_case(c, pace);
    uint64_t end = cycles + limit;
    while (!case_done() && cycles < end) {
      step();
    }
    run_cycles(50);
    check_case(c);
    current = nullptr;
  }

  void check_case(const Case &c) {
    std::string tag = c.name + ": ";
    if (!a.done() || !b.done()) {
      fail(tag + "operand streams not consumed");
    }
    if (sink.descs.size() != c.results.size()) {
      fail(tag + "results " + std::to_string(sink.descs.size()) + " expected " + std::to_string(c.results.size()));
    }
    size_t beat = 0;
    bool missing = false;
    for (size_t r = 0; r < std::min(sink.descs.size(), c.results.size()) && !missing; r++) {
      if (sink.descs[r] != c.results[r].desc) {
        char text[160];
        std::snprintf(text, sizeof text, "%sresult %zu descriptor %016llx expected %016llx", tag.c_str(), r,
                      static_cast<unsigned long long>(sink.descs[r]),
                      static_cast<unsigned long long>(c.results[r].desc));
        fail(text);
      }
      for (size_t n = 0; n < c.results[r].beats; n++, beat++) {
        if (beat >= sink.beats.size()) {
          fail(tag + "result beats missing from result " + std::to_string(r));
          missing = true;
          break;
        }
        if (sink.beats[beat] != c.expect[c.results[r].offset + n]) {
          fail(tag + "result " + std::to_string(r) + " beat " + std::to_string(n) + " differs");
        }
        if (sink.lasts[beat] != (n + 1 == c.results[r].beats)) {
          fail(tag + "result " + std::to_string(r) + " last flag wrong at beat " + std::to_string(n));
        }
      }
    }
    if (sink.beats.size() != beat) {
      fail(tag + "extra result beats");
    }
    if (sink.records.size() != c.records.size()) {
      fail(tag + "records " + std::to_string(sink.records.size()) + " expected " + std::to_string(c.records.size()));
    }
    size_t results_before = 0;
    for (size_t q = 0; q < std::min(sink.records.size(), c.records.size()); q++) {
      if (sink.records[q] != c.records[q]) {
        char text[160];
        std::snprintf(text, sizeof text, "%srecord %zu %016llx expected %016llx", tag.c_str(), q,
                      static_cast<unsigned long long>(sink.records[q]),
                      static_cast<unsigned long long>(c.records[q]));
        fail(text);
      }
      results_before += (c.records[q] >> 14) & 0x1FFFF;
      if (sink.results_at_record[q] < results_before) {
        fail(tag + "record " + std::to_string(q) + " came before its results");
      }
    }
  }
};

void check_counters(Bench &bench, const Case &c) {
  static const std::pair<const char *, uint8_t> names[] = {
    {"QUERIES", 0x0C}, {"PAIRS", 0x10}, {"PASSES", 0x14}, {"DROPS", 0x18}, {"RESULTS", 0x1C}, {"ERRORS", 0x20}};
  for (const auto &name : names) {
    uint32_t value = bench.reg_read(name.second);
    auto expected = c.counters.find(name.first);
    if (expected == c.counters.end() || value != expected->second) {
      fail(c.name + ": counter " + name.first + " = " + std::to_string(value));
    }
  }
}

// One OR query of array containers on A alone, keys 0 up, each passed
// unchanged; B has only its markers
Case pass_case(const std::string &name, const std::vector<uint32_t> &sizes, uint32_t tag) {
  Case c;
  c.name = name;
  c.a.push_back({0x90000000u | tag, 0, 0});
  c.b.push_back({0x90000000u | tag, 0, 0});
  c.b.push_back({0xC0000000u, 0, 0});
  uint64_t total = 0;
  for (uint32_t key = 0; key < sizes.size(); key++) {
    uint32_t count = sizes[key];
    size_t beats = (count + 15) / 16;
    c.a.push_back({(count << 16) | key, c.beats.size(), beats});
    uint64_t desc = key | (uint64_t(count) << 20) | (uint64_t(beats) << 40) | (uint64_t(tag) << 56);
    c.results.push_back({desc, c.expect.size(), beats});
    for (size_t n = 0; n < beats; n++) {
      Beat beat(8, 0);
      for (uint32_t i = 16 * n; i < std::min<uint32_t>(count, 16 * n + 16); i++) {
        beat[(i % 16) / 2] |= (key + 11 * i) << (16 * (i % 2));
      }
      c.beats.push_back(beat);
      c.expect.push_back(beat);
    }
    total += count;
  }
  c.a.push_back({0xC0000000u, 0, 0});
  c.records.push_back(tag | (uint64_t(sizes.size()) << 14) | (total << 31));
  c.counters = {{"QUERIES", 1}, {"PAIRS", 0}, {"PASSES", uint32_t(sizes.size())}, {"DROPS", 0},
                {"RESULTS", uint32_t(sizes.size())}, {"ERRORS", 0}};
  return c;
}

// A register transfer on SCRATCH with rst_n falling offset ps after reg_req
// rises. Gives the first problem seen, or an empty string.
std::string reset_in_transfer(Bench &bench, bool write, uint64_t offset) {
  uint32_t held = 0x3C5A0000u | static_cast<uint32_t>(offset / 500);
  uint32_t data = 0xA5C30000u | static_cast<uint32_t>(offset / 500);
  if (!write) {
    bench.reg_write(0x24, held);
  }
  bench.raise_request(write, 0x24, write ? data : 0);
  uint64_t fall = bench.time_ps + offset;
  uint64_t release = fall + 40000;
  bench.run_until(fall);
  bool dropped = !bench.top->reg_ack;
  bench.top->rst_n = 0;
  bench.top->eval();

  // reg_ack falls by the third reg_clk edge and stays low until the core
  // side is out of reset. The watch ends at the first reg_clk edge after the
  // second clk edge of the release, before which no fresh access can have
  // been acknowledged.
  std::string problem;
  int reg_edges = 0;
  int clk_edges = 0;
  bool reg_rise = false;
  auto watch = [&]() {
    bool clk_before = bench.top->clk;
    bool reg_before = bench.top->reg_clk;
    bench.step();
    reg_rise = !reg_before && bench.top->reg_clk;
    reg_edges += reg_rise;
    clk_edges += bench.top->rst_n && !clk_before && bench.top->clk;
    if (!bench.top->reg_ack) {
      dropped = true;
    } else if (problem.empty() && dropped) {
      problem = bench.top->rst_n ? "reg_ack high before the core was out of reset" : "reg_ack rose during the core reset";
    } else if (problem.empty() && reg_edges >= 3) {
      problem = "reg_ack still high at the third reg_clk edge of the core reset";
    }
  };
  while (std::min(bench.next_clk, bench.next_reg) < release) {
    watch();
  }
  bench.run_until(release);
  bench.top->rst_n = 1;
  bench.top->eval();
  bool waiting = bench.reg_state == Bench::REG_WAIT_ACK;
  while (clk_edges < 2) {
    watch();
  }
  do {
    watch();
  } while (!reg_rise);

  // A request still waiting at the release is served afresh after the reset
  // of the bank, and one acknowledged before it was undone by that reset
  uint64_t limit = bench.time_ps + 2000000;
  while (bench.reg_busy && bench.time_ps < limit) {
    bench.step();
  }
  if (bench.reg_busy) {
    return problem.empty() ? "request not acknowledged after the core reset" : problem;
  }
  uint32_t result = write ? bench.reg_read(0x24) : bench.reg_result;
  uint32_t expected = write ? (waiting ? data : 0) : (waiting ? 0 : held);
  if (problem.empty() && result != expected) {
    char text[120];
    std::snprintf(text, sizeof text, "%s %08x expected %08x", write ? "SCRATCH read back" : "read data", result,
                  expected);
    problem = text;
  }
  return problem;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string root = "tests/cases";
  bool corrupt = false;
  bool workload = false;
  std::string workload_case = "workload";
  unsigned seed = 1;
  int percent = 70;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+cases=", 0) == 0) {
      root = arg.substr(7);
    }
    if (arg == "+corrupt") {
      corrupt = true;
    }
    if (arg == "+workload") {
      workload = true;
    }
    if (arg.rfind("+workload=", 0) == 0) {
      workload = true;
      workload_case = arg.substr(10);
    }
    if (arg.rfind("+seed=", 0) == 0) {
      seed = static_cast<unsigned>(std::stoul(arg.substr(6)));
    }
    if (arg.rfind("+percent=", 0) == 0) {
      percent = std::stoi(arg.substr(9));
    }
  }

  Bench bench;
  bench.rng.seed(seed);
  bench.reset_all();

  // Registers after reset
  if (bench.reg_read(0x00) != 0x534F4501) {
    fail("ID register");
  }
  if (bench.reg_read(0x04) != 0x3F) {
    fail("LANE_ENABLE reset value");
  }
  if (bench.reg_read(0x08) != 0x600) {
    fail("STATUS after reset: " + std::to_string(bench.reg_read(0x08)));
  }
  bench.reg_write(0x24, 0xA5C3F00D);
  if (bench.reg_read(0x24) != 0xA5C3F00D) {
    fail("SCRATCH write and read");
  }
  if (bench.reg_read(0x40) != 0 || bench.reg_read(0x25) != 0) {
    fail("unmapped address reads non-zero");
  }
  bench.reg_write(0x00, 0);
  if (bench.reg_read(0x00) != 0x534F4501) {
    fail("ID register written");
  }

  // Lane choice and descriptor latency: short pairs with idle time
  Case lanes = load_case(root, "lanes");
  bench.run_case(lanes, 1500, 200000);
  uint32_t latency = bench.reg_read(0x2C);
  uint32_t turnaround = bench.reg_read(0x30);
  std::printf("lanes: DESC_LATENCY %u TURNAROUND %u\n", latency, turnaround);
  if (latency != 7) {
    fail("DESC_LATENCY " + std::to_string(latency) + " expected 7");
  }
  if (turnaround == 0) {
    fail("TURNAROUND not measured");
  }
  check_counters(bench, lanes);
  bench.reg_write(0x28, 1);
  if (bench.reg_read(0x2C) != 0 || bench.reg_read(0x30) != 0 || bench.reg_read(0x10) != 0) {
    fail("CLEAR");
  }

  // Framing, pairing, drop and pass, with random valid and ready
  bench.valid_percent = percent;
  bench.ready_percent = percent;
  for (const char *name : {"basic", "edge", "bad", "dropped_first"}) {
    Case c = load_case(root, name);
    if (corrupt) {
      c.records[0] ^= 1ULL << 31;
    }
    bench.reg_write(0x28, 1);
    bench.run_case(c, 0, 400000);
    check_counters(bench, c);
    std::printf("%s: %zu results, %zu records\n", name, bench.sink.descs.size(), bench.sink.records.size());
  }

  // Output channels stalled one at a time for long stretches
  bench.bursts = true;
  for (const char *name : {"basic", "bad", "edge"}) {
    Case c = load_case(root, name);
    bench.reg_write(0x28, 1);
    bench.run_case(c, 0, 400000);
    check_counters(bench, c);
    std::printf("%s with long stalls: %zu results, %zu records\n", name, bench.sink.descs.size(),
                bench.sink.records.size());
  }
  bench.bursts = false;

  // Lane enable: only lanes 1 and 4
  bench.valid_percent = 100;
  bench.ready_percent = 100;
  bench.reg_write(0x04, 0x12);
  Case lanes_again = load_case(root, "lanes");
  bench.reg_write(0x28, 1);
  bench.run_case(lanes_again, 0, 200000);
  check_counters(bench, lanes_again);
  bench.reg_write(0x04, 0x3F);

  // Core reset in mid-traffic, with a register read acknowledged (phase 2)
  Case basic = load_case(root, "basic");
  bench.start_case(basic, 0);
  bench.run_cycles(3000);
  bench.top->reg_addr = 0x00;
  bench.top->reg_write = 0;
  bench.top->reg_req = 1;
  uint64_t limit = bench.time_ps + 1000000;
  while (!bench.top->reg_ack && bench.time_ps < limit) {
    bench.step();
  }
  if (!bench.top->reg_ack || bench.top->reg_rdata != 0x534F4501) {
    fail("register read before the core reset");
  }
  bench.current = nullptr;
  bench.top->rst_n = 0;
  bench.run_ns(1);
  int rising_edges = 0;
  while (bench.top->reg_ack && rising_edges < 5) {
    bool before = bench.top->reg_clk;
    bench.step();
    if (!before && bench.top->reg_clk) {
      rising_edges++;
    }
  }
  if (bench.top->reg_ack || rising_edges > 3) {
    fail("reg_ack not low by the third reg_clk edge of a core reset");
  }
  bench.run_ns(39);
  if (bench.top->opa_ready || bench.top->opa_desc_ready || bench.top->opb_ready || bench.top->opb_desc_ready) {
    fail("ready high during core reset");
  }
  if (bench.top->reg_ack) {
    fail("reg_ack high during core reset");
  }
  bench.top->rst_n = 1;
  limit = bench.time_ps + 1000000;
  while (!bench.top->reg_ack && bench.time_ps < limit) {
    bench.step();
  }
  if (!bench.top->reg_ack || bench.top->reg_rdata != 0x534F4501) {
    fail("request not served again after the core reset");
  }
  bench.top->reg_req = 0;
  while (bench.top->reg_ack && bench.time_ps < limit) {
    bench.step();
  }
  if ((bench.reg_read(0x08) & 0x600) != 0x600) {
    fail("ingress not waiting for an open marker after reset");
  }
  if (bench.reg_read(0x0C) != 0 || bench.reg_read(0x24) != 0) {
    fail("bank not cleared by the core reset");
  }
  // Descriptors ahead of the first open marker after a reset are dropped
  // without a flag; they carry no beats
  Case edge = load_case(root, "edge");
  edge.a.insert(edge.a.begin(), Item{0x00100005, 0, 0});
  edge.a.insert(edge.a.begin(), Item{0xC0000000, 0, 0});
  edge.b.insert(edge.b.begin(), Item{0x20000007, 0, 0});
  bench.run_case(edge, 0, 400000);
  check_counters(bench, edge);

  // Register reset alone leaves the streams and the bank as they are
  bench.reg_write(0x24, 0xA5C3F00D);
  Case basic_again = load_case(root, "basic");
  bench.start_case(basic_again, 0);
  bench.run_cycles(2000);
  bench.top->reg_rst_n = 0;
  bench.run_ns(40);
  bench.top->reg_rst_n = 1;
  bench.run_cycles(200000);
  bench.check_case(basic_again);
  bench.current = nullptr;
  if (bench.reg_read(0x24) != 0xA5C3F00D) {
    fail("SCRATCH lost by a register reset");
  }

  // Result beats held back while the descriptors are taken
  Case held = pass_case("held results", std::vector<uint32_t>(30, 3), 0x3C);
  bench.reg_write(0x28, 1);
  bench.hold_res_until = bench.cycles + 400;
  bench.run_case(held, 0, 30000);
  bench.hold_res_until = 0;
  check_counters(bench, held);
  std::printf("%s: %zu results, %zu records\n", held.name.c_str(), bench.sink.descs.size(), bench.sink.records.size());
  bench.core_reset();

  // Each channel takes one transfer every 7 or 14 cycles. A result of two
  // beats among every nine lets the descriptors run further ahead of the
  // beats with each one. The stand-in lane needs the slower consumer to
  // build that lead.
  std::vector<uint32_t> sizes;
  for (int key = 0; key < 90; key++) {
    sizes.push_back(key % 9 == 0 ? 20 : 3);
  }
  for (int interval : {7, 14}) {
    Case paced = pass_case("results taken every " + std::to_string(interval) + " cycles", sizes, 0x3D);
    bench.reg_write(0x28, 1);
    bench.take_interval = interval;
    bench.run_case(paced, 0, 30000);
    bench.take_interval = 0;
    check_counters(bench, paced);
    std::printf("%s: %zu results, %zu records\n", paced.name.c_str(), bench.sink.descs.size(),
                bench.sink.records.size());
    bench.core_reset();
  }

  // Core reset swept over register writes and reads of SCRATCH
  bench.raise_request(false, 0x00, 0);
  uint64_t start = bench.time_ps;
  while (bench.reg_busy) {
    bench.step();
  }
  uint64_t transfer = bench.time_ps - start;
  for (bool write : {true, false}) {
    int positions = 0;
    int failed = 0;
    for (uint64_t offset = 0; offset <= transfer; offset += 500, positions++) {
      std::string problem = reset_in_transfer(bench, write, offset);
      if (!problem.empty()) {
        fail("core reset " + std::to_string(offset) + " ps into a " + (write ? "write: " : "read: ") + problem);
        failed++;
      }
    }
    std::printf("core reset in a %s: %d of %d positions failed\n", write ? "write" : "read", failed, positions);
  }

  // Sustained workload: cycles per pair at the result port, each stretch
  // from its pair 12 to its last pair
  if (workload) {
    Case work = load_case(root, workload_case);
    bench.reg_write(0x28, 1);
    bench.a_first_cycles.clear();
    bench.run_case(work, 0, 400000);
    check_counters(bench, work);
    // Results of other stretches differ in length, so only the bitmap OR
    // bitmap stretch, whose results are all 256 beats, must show exactly 256.
    // Each query is one stretch, and its record gives its result count.
    double bitmap_or = 0;
    size_t first = 0;
    for (size_t q = 0; q < work.records.size(); q++) {
      size_t stretch = (work.records[q] >> 14) & 0x1FFFF;
      if (stretch <= 12 || first + stretch > bench.sink.last_cycles.size()) {
        fail("workload stretch " + std::to_string(q) + " too short");
        break;
      }
      double interval = double(bench.sink.last_cycles[first + stretch - 1] - bench.sink.last_cycles[first + 11])
        / double(stretch - 12);
      if (q == 1) {
        bitmap_or = interval;
      }
      std::printf("  stretch %zu: %.2f cycles a pair at the result port\n", q, interval);
      first += stretch;
    }
    // The operand streams must run at one beat a cycle after start-up
    size_t containers = bench.a_first_cycles.size();
    uint64_t span = bench.a_first_cycles[containers - 1] - bench.a_first_cycles[12];
    std::printf("  operand A: %.2f cycles a container\n", double(span) / double(containers - 13));
    if (span > 256 * (containers - 13)) {
      fail("operand streams slower than one beat a cycle");
    }
    std::printf("workload: bitmap OR bitmap %.2f cycles a pair, DESC_LATENCY %u, TURNAROUND %u\n", bitmap_or,
                bench.reg_read(0x2C), bench.reg_read(0x30));
    if (bitmap_or > 256.001) {
      fail("bitmap OR bitmap pair interval over 256 cycles");
    }
  }

  std::printf("%llu cycles\n", static_cast<unsigned long long>(bench.cycles));
  if (failures) {
    std::printf("%d failed checks\n", failures);
    std::printf("0 passed, 1 failed\n");
    return 1;
  }
  std::printf("1 passed, 0 failed\n");
  return 0;
}

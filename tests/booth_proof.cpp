#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <mutex>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr int WORDS = 64;                     // 4,096 cases a block
constexpr int LANE_BITS = 12;

struct Netlist {
  int max_variable = 0;
  std::vector<int> inputs;                    // variable of each input
  std::vector<int> latch_variables;
  std::vector<int> latch_next;
  std::vector<int> outputs;                   // literal of each output
  std::vector<int> and_lhs;
  std::vector<int> and_rhs0;
  std::vector<int> and_rhs1;
  std::vector<int> load_gates;                // gates in the cones of the register inputs
  std::vector<int> output_gates;              // gates in the cones of the outputs
  std::map<std::string, std::vector<int>> input_ports;    // name -> input index by bit
  std::map<std::string, std::vector<int>> output_ports;   // name -> output index by bit
};

[[noreturn]] void fail(const std::string &message) {
  std::fprintf(stderr, "booth_proof: %s\n", message.c_str());
  std::exit(2);
}

Netlist read_netlist(const std::string &aag_path, const std::string &map_path) {
  Netlist net;
  std::ifstream aag(aag_path);
  if (!aag) fail("cannot read " + aag_path);
  std::string magic;
  int inputs = 0, latches = 0, outputs = 0, ands = 0;
  aag >> magic >> net.max_variable >> inputs >> latches >> outputs >> ands;
  if (!aag || magic != "aag") fail(aag_path + " is not an ASCII AIGER file");
  for (int i = 0; i < inputs; i++) {
    int literal;
    aag >> literal;
    net.inputs.push_back(literal / 2);
  }
  for (int i = 0; i < latches; i++) {
    int literal, next;
    aag >> literal >> next;
    net.latch_variables.push_back(literal / 2);
    net.latch_next.push_back(next);
  }
  for (int i = 0; i < outputs; i++) {
    int literal;
    aag >> literal;
    net.outputs.push_back(literal);
  }
  for (int i = 0; i < ands; i++) {
    int lhs, rhs0, rhs1;
    aag >> lhs >> rhs0 >> rhs1;
    net.and_lhs.push_back(lhs / 2);
    net.and_rhs0.push_back(rhs0);
    net.and_rhs1.push_back(rhs1);
  }
  if (!aag) fail(aag_path + " ends early");

  // Gates needed for the register inputs and for the outputs, in file order.
  std::vector<int> gate_of(net.max_variable + 1, -1);
  for (size_t i = 0; i < net.and_lhs.size(); i++) gate_of[net.and_lhs[i]] = static_cast<int>(i);
  auto cone = [&](const std::vector<int> &roots) {
    std::vector<bool> marked(net.max_variable + 1, false);
    std::vector<int> stack;
    for (int literal : roots) stack.push_back(literal / 2);
    while (!stack.empty()) {
      int v = stack.back();
      stack.pop_back();
      if (marked[v]) continue;
      marked[v] = true;
      if (gate_of[v] >= 0) {
        stack.push_back(net.and_rhs0[gate_of[v]] / 2);
        stack.push_back(net.and_rhs1[gate_of[v]] / 2);
      }
    }
    std::vector<int> gates;
    for (size_t i = 0; i < net.and_lhs.size(); i++) {
      if (marked[net.and_lhs[i]]) gates.push_back(static_cast<int>(i));
    }
    return gates;
  };
  net.load_gates = cone(net.latch_next);
  net.output_gates = cone(net.outputs);

  std::ifstream map_file(map_path);
  if (!map_file) fail("cannot read " + map_path);
  std::string line;
  while (std::getline(map_file, line)) {
    std::istringstream fields(line);
    std::string kind, name;
    int index, bit;
    if (!(fields >> kind >> index >> bit >> name) || (kind != "input" && kind != "output")) continue;
    auto &bits = (kind == "input") ? net.input_ports[name] : net.output_ports[name];
    if (static_cast<int>(bits.size()) <= bit) bits.resize(bit + 1, -1);
    bits[bit] = index;
  }
  return net;
}

// Cone flags per variable: bit 0 reaches a latch, bit 1 reaches a or b.
std::vector<uint8_t> cone_flags(const Netlist &net) {
  std::vector<uint8_t> flags(net.max_variable + 1, 0);
  std::vector<bool> defined(net.max_variable + 1, false);
  defined[0] = true;
  for (int v : net.latch_variables) {
    flags[v] |= 1;
    defined[v] = true;
  }
  for (const char *name : {"a", "b"}) {
    auto found = net.input_ports.find(name);
    if (found == net.input_ports.end()) fail(std::string("no input ") + name);
    for (int index : found->second) {
      flags[net.inputs.at(index)] |= 2;
    }
  }
  for (int v : net.inputs) defined[v] = true;
  for (size_t i = 0; i < net.and_lhs.size(); i++) {
    int lhs = net.and_lhs[i];
    int left = net.and_rhs0[i] / 2, right = net.and_rhs1[i] / 2;
    if (!defined[left] || !defined[right]) fail("AND gates are not in topological order");
    flags[lhs] = flags[left] | flags[right];
    defined[lhs] = true;
  }
  return flags;
}

struct Config {
  int a_width;
  int b_width;
  int low;
  int out_width;
  int threads;
};

struct Result {
  std::atomic<uint64_t> checked{0};
  std::atomic<bool> failed{false};
  std::mutex lock;
  std::string first;
};

void report(Result &result, const std::string &text) {
  std::lock_guard<std::mutex> guard(result.lock);
  if (!result.failed.exchange(true)) result.first = text;
}

// 64 x 64 bit transpose: bit j of row i goes to bit i of row j.
void transpose(uint64_t rows[64]) {
  uint64_t mask = 0x00000000FFFFFFFFull;
  for (int width = 32; width != 0; width >>= 1, mask ^= mask << width) {
    for (int k = 0; k < 64; k = ((k | width) + 1) & ~width) {
      const uint64_t t = ((rows[k] >> width) ^ rows[k | width]) & mask;
      rows[k] ^= t << width;
      rows[k | width] ^= t;
    }
  }
}

void run_range(const Netlist &net, const Config &config, uint64_t first_block, uint64_t last_block, Result &result) {
  std::vector<uint64_t> value((net.max_variable + 1) * WORDS, 0);
  auto word = [&](int variable) -> uint64_t * { return &value[variable * WORDS]; };

  const std::vector<int> &a_bits = net.input_ports.at("a");
  const std::vector<int> &b_bits = net.input_ports.at("b");
  const std::vector<int> &product_bits = net.output_ports.at("product");
  const std::vector<int> &release_bits = net.output_ports.at("release_product");
  const int total_bits = config.a_width + config.b_width;
  const uint64_t a_mask = (1ull << config.a_width) - 1;
  std::vector<int> product_literals, release_literals;
  for (int bit = 0; bit < config.out_width; bit++) {
    product_literals.push_back(net.outputs.at(product_bits.at(bit)));
    release_literals.push_back(net.outputs.at(release_bits.at(bit)));
  }
  int reset_variable = -1;
  if (net.input_ports.count("rst_n")) reset_variable = net.inputs.at(net.input_ports.at("rst_n").at(0));

  std::vector<uint64_t> next((net.latch_variables.size()) * WORDS);

  auto literal_word = [&](int literal, int w) -> uint64_t {
    uint64_t v = value[(literal / 2) * WORDS + w];
    return (literal & 1) ? ~v : v;
  };
  auto evaluate = [&](const std::vector<int> &gates) {
    for (int i : gates) {
      uint64_t *__restrict__ out = word(net.and_lhs[i]);
      const int r0 = net.and_rhs0[i], r1 = net.and_rhs1[i];
      const uint64_t *__restrict__ x = word(r0 / 2);
      const uint64_t *__restrict__ y = word(r1 / 2);
      const uint64_t fx = (r0 & 1) ? ~0ull : 0, fy = (r1 & 1) ? ~0ull : 0;
      for (int w = 0; w < WORDS; w++) out[w] = (x[w] ^ fx) & (y[w] ^ fy);
    }
  };

  for (uint64_t block = first_block; block < last_block && !result.failed; block++) {
    const uint64_t base = block << LANE_BITS;

    // cycle 0: reset state, operands applied
    for (int v : net.latch_variables) std::fill(word(v), word(v) + WORDS, 0);
    for (int bit = 0; bit < total_bits; bit++) {
      int index = (bit < config.a_width) ? a_bits.at(bit) : b_bits.at(bit - config.a_width);
      uint64_t *in = word(net.inputs.at(index));
      for (int w = 0; w < WORDS; w++) {
        uint64_t pattern;
        if (bit < 6) {
          pattern = 0;
          for (int lane = 0; lane < 64; lane++) pattern |= static_cast<uint64_t>((lane >> bit) & 1) << lane;
        } else if (bit < LANE_BITS) {
          pattern = ((w >> (bit - 6)) & 1) ? ~0ull : 0;
        } else {
          pattern = ((base >> bit) & 1) ? ~0ull : 0;
        }
        in[w] = pattern;
      }
    }
    if (reset_variable >= 0) std::fill(word(reset_variable), word(reset_variable) + WORDS, ~0ull);
    evaluate(net.load_gates);
    for (size_t l = 0; l < net.latch_variables.size(); l++) {
      for (int w = 0; w < WORDS; w++) next[l * WORDS + w] = literal_word(net.latch_next[l], w);
    }

    // cycle 1: outputs
    for (size_t l = 0; l < net.latch_variables.size(); l++) {
      std::copy(&next[l * WORDS], &next[l * WORDS] + WORDS, word(net.latch_variables[l]));
    }
    evaluate(net.output_gates);
    // The block shares the high bits of a and all of b, so a * b is a * b of the word's first lane
    // plus lane * b, which is added bit-serially across the 64 lanes.
    const uint64_t field = base & a_mask;
    const int64_t a_first = static_cast<int64_t>(field << (64 - config.a_width)) >> (64 - config.a_width);
    const uint64_t b_field = base >> config.a_width;
    const int64_t b = static_cast<int64_t>(b_field << (64 - config.b_width)) >> (64 - config.b_width);
    uint64_t steps[64];
    for (int lane = 0; lane < 64; lane++) {
      steps[lane] = static_cast<uint64_t>(lane * b);
    }
    transpose(steps);
    for (int w = 0; w < WORDS; w++) {
      const uint64_t first = static_cast<uint64_t>((a_first + w * 64) * b);
      uint64_t carry = 0;
      for (int bit = 0; bit < config.low + config.out_width; bit++) {
        const uint64_t constant = ((first >> bit) & 1) ? ~0ull : 0;
        const uint64_t sum = steps[bit] ^ constant ^ carry;
        carry = (steps[bit] & constant) | (carry & (steps[bit] ^ constant));
        if (bit < config.low) continue;
        const uint64_t mine = literal_word(product_literals[bit - config.low], w);
        const uint64_t theirs = literal_word(release_literals[bit - config.low], w);
        const uint64_t wrong = (mine ^ sum) | (theirs ^ sum);
        if (wrong) {
          const int lane = __builtin_ctzll(wrong);
          const int64_t a = a_first + w * 64 + lane;
          char text[200];
          std::snprintf(text, sizeof text, "a=%lld b=%lld: output bit %d is %d, release %d, a*b gives %d",
                        static_cast<long long>(a), static_cast<long long>(b), bit - config.low,
                        static_cast<int>((mine >> lane) & 1), static_cast<int>((theirs >> lane) & 1),
                        static_cast<int>((sum >> lane) & 1));
          report(result, text);
          return;
        }
      }
    }
    result.checked += 64 * WORDS;
  }
}

}  // namespace

int main(int argc, char **argv) {
  if (argc != 9 || (std::string(argv[8]) != "all" && std::string(argv[8]) != "positive")) {
    std::fprintf(stderr, "usage: booth_proof AAG MAP A_WIDTH B_WIDTH LOW OUT_WIDTH THREADS all|positive\n");
    return 2;
  }
  // positive: b from 0 to 2^(B_WIDTH-1) - 1 only, the range of an operand with a constant 0 sign bit.
  const bool positive = std::string(argv[8]) == "positive";
  Config config{std::atoi(argv[3]), std::atoi(argv[4]), std::atoi(argv[5]), std::atoi(argv[6]), std::atoi(argv[7])};
  Netlist net = read_netlist(argv[1], argv[2]);
  for (const char *name : {"a", "b"}) {
    const auto &bits = net.input_ports.at(name);
    int width = (name[0] == 'a') ? config.a_width : config.b_width;
    if (static_cast<int>(bits.size()) != width) fail(std::string("input ") + name + " has the wrong width");
  }
  for (const char *name : {"product", "release_product"}) {
    if (!net.output_ports.count(name) || static_cast<int>(net.output_ports.at(name).size()) != config.out_width) {
      fail(std::string("output ") + name + " is missing or has the wrong width");
    }
  }
  const int total_bits = config.a_width + config.b_width;
  if (config.a_width < LANE_BITS || total_bits > 40 || config.out_width > 62 || config.low > 20) fail("operand widths out of range");

  // Latency: every latch is loaded from a and b alone, and no output sees a or b directly, so an
  // output in any cycle depends only on the operands of the cycle before.
  std::vector<uint8_t> flags = cone_flags(net);
  for (int next : net.latch_next) {
    if (flags[next / 2] & 1) fail("a register is loaded from another register, so the latency is not one cycle");
  }
  for (int output : net.outputs) {
    if (flags[output / 2] & 2) fail("an output depends on a or b in the same cycle");
  }

  // transpose self-check
  {
    uint64_t rows[64], copy[64];
    uint64_t seed = 0x9E3779B97F4A7C15ull;
    for (int i = 0; i < 64; i++) {
      seed = seed * 6364136223846793005ull + 1442695040888963407ull;
      rows[i] = copy[i] = seed;
    }
    transpose(rows);
    for (int i = 0; i < 64; i++) {
      for (int j = 0; j < 64; j++) {
        if (((rows[j] >> i) & 1) != ((copy[i] >> j) & 1)) fail("transpose self-check failed");
      }
    }
  }

  // Reset state: every output reads 0 before the first clock.
  {
    std::vector<uint64_t> value(net.max_variable + 1, 0);
    for (int v : net.inputs) value[v] = 0;
    if (net.input_ports.count("rst_n")) value[net.inputs.at(net.input_ports.at("rst_n").at(0))] = ~0ull;
    for (int i : net.output_gates) {
      const int r0 = net.and_rhs0[i], r1 = net.and_rhs1[i];
      value[net.and_lhs[i]] = (value[r0 / 2] ^ ((r0 & 1) ? ~0ull : 0)) & (value[r1 / 2] ^ ((r1 & 1) ? ~0ull : 0));
    }
    for (int output : net.outputs) {
      if (value[output / 2] ^ ((output & 1) ? ~0ull : 0)) {
        std::printf("BOOTH PROOF FAIL A=%d B=%d: an output is not 0 in the reset state\n", config.a_width, config.b_width);
        return 1;
      }
    }
  }

  const int enumerated_bits = positive ? total_bits - 1 : total_bits;
  const uint64_t blocks = 1ull << (enumerated_bits - LANE_BITS);
  const int threads = std::max(1, config.threads);
  Result result;
  std::vector<std::thread> workers;
  for (int t = 0; t < threads; t++) {
    uint64_t first = blocks * t / threads, last = blocks * (t + 1) / threads;
    workers.emplace_back(run_range, std::cref(net), std::cref(config), first, last, std::ref(result));
  }
  for (auto &worker : workers) worker.join();

  const unsigned long long total = 1ull << enumerated_bits;
  if (result.failed) {
    std::printf("BOOTH PROOF FAIL A=%d B=%d LOW=%d OUT=%d: %s\n", config.a_width, config.b_width, config.low,
                config.out_width, result.first.c_str());
    return 1;
  }
  if (result.checked.load() != total) {
    std::printf("BOOTH PROOF FAIL A=%d B=%d: %llu of %llu cases checked\n", config.a_width, config.b_width,
                static_cast<unsigned long long>(result.checked.load()), total);
    return 1;
  }
  std::printf("BOOTH PROOF PASS A=%d B=%d LOW=%d OUT=%d: %llu cases (b %s), latency 1\n", config.a_width,
              config.b_width, config.low, config.out_width, total, positive ? "0 and up" : "all");
  return 0;
}

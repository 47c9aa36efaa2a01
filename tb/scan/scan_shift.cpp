#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vstrsort.h"
#include "verilated.h"

struct Clock {
  const char* name;
  uint64_t period;
  uint64_t offset;
  uint64_t cycles;
};

struct Chain {
  int index;
  int clock;
  std::string pattern;
  std::string samples;
};

template <typename Port>
void set_bit(Port& port, int index, bool value) {
  port = (port & ~(Port(1) << index)) | (Port(value) << index);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  std::vector<std::string> files;
  for (int i = 1; i < argc; i++) {
    if (argv[i][0] != '+') files.push_back(argv[i]);
  }
  if (files.size() != 2) {
    fprintf(stderr, "usage: %s STIMULUS RESPONSE\n", argv[0]);
    return 2;
  }

  // The periods have no common edge, so a chain that picks up a flop of the other
  // clock loses or repeats bits and cannot pass.
  std::vector<Clock> clocks = {{"clk", 8, 0, 0}, {"hclk", 30, 1, 0}};

  auto top = std::make_unique<Vstrsort>(context.get());
  const int ports = 8 * sizeof(top->scan_in);

  // stimulus lines of index, clock and pattern
  std::vector<Chain> chains;
  std::ifstream stimulus(files[0]);
  std::string line;
  while (std::getline(stimulus, line)) {
    std::istringstream fields(line);
    Chain chain;
    std::string clock;
    if (!(fields >> chain.index >> clock >> chain.pattern)) {
      fprintf(stderr, "unparsed stimulus line: %s\n", line.c_str());
      return 2;
    }
    chain.clock = -1;
    for (size_t c = 0; c < clocks.size(); c++) {
      if (clock == clocks[c].name) chain.clock = c;
    }
    if (chain.clock < 0 || chain.index < 0 || chain.index >= ports) {
      fprintf(stderr, "chain %d: no clock %s or index out of range\n", chain.index, clock.c_str());
      return 2;
    }
    Clock& own = clocks[chain.clock];
    if (chain.pattern.size() + 1 > own.cycles) own.cycles = chain.pattern.size() + 1;
    chains.push_back(chain);
  }
  if (chains.empty()) {
    fprintf(stderr, "no chains in %s\n", files[0].c_str());
    return 2;
  }

  uint8_t* pins[] = {&top->clk, &top->hclk};
  top->test_mode = 1;
  top->scan_en = 1;
  top->rst_n = 1;
  top->hresetn = 1;
  top->s_ahb_hready = 1;
  top->scan_in = 0;
  top->clk = 0;
  top->hclk = 0;
  top->eval();

  // Each cycle starts low: the output left by the previous rising edge is sampled and the
  // next pattern bit is applied, and the rising edge half a period later shifts it in.
  uint64_t end = 0;
  for (const Clock& clock : clocks) {
    uint64_t last = clock.offset + clock.cycles * clock.period;
    if (clock.cycles && last > end) end = last;
  }
  for (uint64_t time = 0; time <= end; time++) {
    bool event = false;
    for (size_t c = 0; c < clocks.size(); c++) {
      const Clock& clock = clocks[c];
      if (time < clock.offset || clock.cycles == 0) continue;
      uint64_t phase = (time - clock.offset) % clock.period;
      uint64_t cycle = (time - clock.offset) / clock.period;
      if (cycle >= clock.cycles) continue;
      if (phase == 0) {
        for (Chain& chain : chains) {
          if (chain.clock != int(c)) continue;
          if (cycle <= chain.pattern.size()) {
            chain.samples += (top->scan_out >> chain.index) & 1 ? '1' : '0';
          }
          bool bit = cycle < chain.pattern.size() && chain.pattern[cycle] == '1';
          set_bit(top->scan_in, chain.index, bit);
        }
        *pins[c] = 0;
        event = true;
      } else if (phase == clock.period / 2) {
        *pins[c] = 1;
        event = true;
      }
    }
    if (event) top->eval();
  }
  top->final();

  std::ofstream response(files[1]);
  for (const Chain& chain : chains) {
    response << chain.index << ' ' << chain.samples << '\n';
  }
  response.close();
  if (!response) {
    fprintf(stderr, "cannot write %s\n", files[1].c_str());
    return 2;
  }
  return 0;
}

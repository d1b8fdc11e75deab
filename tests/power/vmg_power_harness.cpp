// Runs the top-level testbench and records switching activity of the DUT during its steady-traffic window
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vvmg_tb.h"
#include "Vvmg_tb__Dpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static bool window_open = false;

void power_window(svBit open) { window_open = open; }

int main(int argc, char** argv) {
  const char* activity = nullptr;
  const char* scope = "TOP.vmg_tb.dut";
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+activity=", 10)) activity = argv[i] + 10;
    if (!std::strncmp(argv[i], "+activity_scope=", 16)) scope = argv[i] + 16;
  }
  if (!activity) {
    std::fprintf(stderr, "power harness: no +activity=FILE given\n");
    return 2;
  }
  std::remove(activity);

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vvmg_tb>(context.get());
  auto trace = std::make_unique<VerilatedSaifC>();
  bench->trace(trace.get(), 99);
  trace->dumpvars(0, scope);

  // The file is written with times counted from the window's start, so that its duration is the window's length.
  enum { before, inside, after } state = before;
  uint64_t start = 0;
  bool reopened = false;
  const double ns = std::pow(10.0, context->timeprecision() + 9);
  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
    if (state == before && window_open) {
      trace->open(activity);
      start = now;
      trace->dump(0);
      state = inside;
      std::printf("power harness: window opens at %.3f ns\n", now * ns);
      std::fflush(stdout);
    } else if (state == inside) {
      trace->dump(now - start);
      if (!window_open) {
        trace->close();
        state = after;
        std::printf("power harness: window closes at %.3f ns, %.3f ns long\n", now * ns, (now - start) * ns);
        std::fflush(stdout);
      }
    } else if (state == after && window_open) {
      reopened = true;
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  if (state != after || reopened) {
    if (state == inside) trace->close();
    std::remove(activity);
    std::fprintf(stderr, "power harness: %s\n",
                 state == before ? "the steady-traffic window never opened"
                 : state == inside ? "the steady-traffic window never closed"
                                   : "the steady-traffic window opened twice");
    return 1;
  }
  if (!context->gotFinish()) {
    std::fprintf(stderr, "power harness: the testbench ran out of events before $finish\n");
    return 1;
  }
  return 0;
}

#include <cmath>
#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "Vbench__Dpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static VerilatedContext* context = nullptr;
static bool marked = false;
static int marked_edge = 0;
static uint64_t marked_time = 0;

void power_phase_mark(int edge_count) {
  marked = true;
  marked_edge = edge_count;
  marked_time = context->time();
}

static std::string plusarg(const char* name) {
  const std::string prefix = std::string(name) + "=";
  const std::string found = context->commandArgsPlusMatch(prefix.c_str());
  return found.empty() ? found : found.substr(prefix.size() + 1);
}

int main(int argc, char** argv) {
  auto owner = std::make_unique<VerilatedContext>();
  context = owner.get();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::string whole_name = plusarg("power_whole");
  const std::string before_name = plusarg("power_before");
  if (whole_name.empty() || before_name.empty()) {
    std::fprintf(stderr, "POWER ERROR +power_whole=FILE and +power_before=FILE are needed\n");
    return 2;
  }

  auto bench = std::make_unique<Vbench>(context);
  auto whole = std::make_unique<VerilatedSaifC>();
  auto before = std::make_unique<VerilatedSaifC>();
  bench->trace(whole.get(), 99);
  bench->trace(before.get(), 99);
  whole->open(whole_name.c_str());
  before->open(before_name.c_str());
  bool before_open = true;

  // Each file is written once a time step, after it has settled, so that no step within one instant
  // counts as a transition. The second file closes at the step of the first frame marker.
  while (!context->gotFinish()) {
    bench->eval();
    whole->dump(context->time());
    if (before_open) {
      before->dump(context->time());
      if (marked) {
        before->close();
        before_open = false;
      }
    }
    if (!bench->eventsPending())
      break;
    context->time(bench->nextTimeSlot());
  }
  whole->dump(context->time());
  whole->close();
  bench->final();

  const double per_ns = std::pow(10.0, -9 - context->timeprecision());
  if (!marked) {
    before->close();
    std::printf("POWER ERROR no frame marker reached the block\n");
    return 1;
  }
  std::printf("POWER streaming from clk_core edge %d at %.3f ns, end at %.3f ns\n", marked_edge,
              marked_time / per_ns, context->time() / per_ns);
  return context->gotFinish() ? 0 : 1;
}

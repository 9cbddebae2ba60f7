#include <cinttypes>
#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_syms.h"
#include "verilated_vcd_c.h"
#include "Vmesite_tlm_tb.h"

// WINDOW PLUSARGS
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? "" : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vmesite_tlm_tb> bench{new Vmesite_tlm_tb{context.get(), ""}};

    const std::string vcd_file = plusarg(context.get(), "power_vcd");
    const uint64_t start_ps = std::strtoull(plusarg(context.get(), "power_start_ns").c_str(), nullptr, 10) * 1000;
    const uint64_t end_ps = std::strtoull(plusarg(context.get(), "power_end_ns").c_str(), nullptr, 10) * 1000;
    std::unique_ptr<VerilatedVcdC> trace;
    bool traced = false;

    // The bench clock is public for this count only
    const VerilatedScope* bench_scope = context->scopeFind("mesite_tlm_tb");
    const VerilatedVar* clock_var = bench_scope ? bench_scope->varFind("core_clk") : nullptr;
    if (!clock_var) {
        VL_PRINTF("%%Error: mesite_tlm_tb.core_clk is not visible to the driver\n");
        return 1;
    }
    const CData* clock_value = static_cast<const CData*>(clock_var->datap());
    uint8_t clock_before = 0;
    uint64_t rising_edges = 0;
    uint64_t first_rise_ps = 0;
    uint64_t last_rise_ps = 0;

    // SIMULATION LOOP
    // Values hold between time steps, so the trace gets time stamps at exactly the window's start and end and
    // the activity reader sees the window's own length.
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        const uint8_t clock = *clock_value;
        if (trace) {
            trace->dump(now);
            if (clock && !clock_before) {
                if (rising_edges++ == 0) first_rise_ps = now;
                last_rise_ps = now;
            }
        }
        clock_before = clock;
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (!vcd_file.empty() && !traced && next > start_ps && start_ps < end_ps) {
            trace.reset(new VerilatedVcdC);
            bench->trace(trace.get(), 99);
            trace->open(vcd_file.c_str());
            trace->dump(now > start_ps ? now : start_ps);
            traced = true;
        }
        if (trace && next > end_ps) {
            trace->dump(end_ps);
            trace->close();
            trace.reset();
            VL_PRINTF("power window %" PRIu64 " ps to %" PRIu64 " ps, %" PRIu64 " core_clk rising edges, mean period %.2f ps\n",
                      start_ps, end_ps, rising_edges,
                      rising_edges > 1 ? double(last_rise_ps - first_rise_ps) / double(rising_edges - 1) : 0.0);
        }
        context->time(next);
    }

    if (trace) trace->close();
    if (!vcd_file.empty() && !traced) {
        VL_PRINTF("%%Error: no time step inside the window %s ns to %s ns\n",
                  plusarg(context.get(), "power_start_ns").c_str(), plusarg(context.get(), "power_end_ns").c_str());
        return 1;
    }
    if (!context->gotFinish()) {
        VL_PRINTF("%%Error: simulation stopped with no events left before $finish\n");
        return 1;
    }
    bench->final();
    return 0;
}

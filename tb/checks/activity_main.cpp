// Runs a testbench and writes the switching activity of one time window as
// SAIF: +activity_file=PATH +activity_from_ns=T +activity_to_ns=T. Without
// +activity_file the run writes nothing. The testbench itself writes no file.

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vsim.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? "" : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vsim>(context.get());

    const std::string file = plusarg(context.get(), "activity_file");
    const std::string from_text = plusarg(context.get(), "activity_from_ns");
    const std::string to_text = plusarg(context.get(), "activity_to_ns");
    const bool wanted = !file.empty();
    if (wanted && (from_text.empty() || to_text.empty())) {
        std::fprintf(stderr, "activity: +activity_from_ns and +activity_to_ns are needed\n");
        return 2;
    }
    const double steps_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(std::atof(from_text.c_str()) * steps_per_ns);
    const uint64_t to = static_cast<uint64_t>(std::atof(to_text.c_str()) * steps_per_ns);
    if (wanted && to <= from) {
        std::fprintf(stderr, "activity: empty window\n");
        return 2;
    }

    // The trace counts from its own time zero, so it is given the time since
    // the window opened, and the file's duration is the window's.
    std::unique_ptr<VerilatedSaifC> trace;
    bool opened = false;
    bool closed = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (wanted && !opened && now >= from) {
            trace = std::make_unique<VerilatedSaifC>();
            top->trace(trace.get(), 99);
            trace->open(file.c_str());
            opened = true;
        }
        if (trace) {
            const uint64_t at = now < to ? now : to;
            trace->dump(at - from);
            if (now >= to) {
                trace->close();
                trace.reset();
                closed = true;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (!wanted) return 0;
    if (!closed) {
        std::fprintf(stderr, "activity: the run ended before the window closed\n");
        return 2;
    }
    std::printf("activity: %s holds %s to %s ns\n", file.c_str(), from_text.c_str(), to_text.c_str());
    return 0;
}

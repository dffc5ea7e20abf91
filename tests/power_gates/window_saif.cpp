// Bench run of the gate-level model with SAIF activity over one window
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vpower_model.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static bool plusarg(VerilatedContext& context, const char* name, std::string& value) {
    const std::string prefix = std::string("+") + name + "=";
    const std::string match = context.commandArgsPlusMatch(prefix.c_str() + 1);
    if (match.compare(0, prefix.size(), prefix) != 0) return false;
    value = match.substr(prefix.size());
    return true;
}

static uint64_t ticks(VerilatedContext& context, const std::string& ns) {
    return static_cast<uint64_t>(std::llround(std::stod(ns) * std::pow(10.0, -9 - context.timeprecision())));
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<Vpower_model>(context.get());

    std::string prefix, from_ns, to_ns;
    const bool traced = plusarg(*context, "power_saif", prefix);
    uint64_t from = 0, to = 0;
    if (traced) {
        if (!plusarg(*context, "power_from_ns", from_ns) || !plusarg(*context, "power_to_ns", to_ns)) {
            std::fprintf(stderr, "POWER ERROR +power_saif needs +power_from_ns and +power_to_ns\n");
            return 2;
        }
        from = ticks(*context, from_ns);
        to = ticks(*context, to_ns);
        if (to <= from) {
            std::fprintf(stderr, "POWER ERROR window %s to %s ns is empty\n", from_ns.c_str(), to_ns.c_str());
            return 2;
        }
    }

    // The SAIF writer counts a toggle for every bit that is high at its first
    // dump. A second file that is opened and closed at the window's start
    // holds exactly those toggles, so they can be taken off afterwards.
    VerilatedSaifC start, window;
    if (traced) {
        model->trace(&start, 99);
        model->trace(&window, 99);
    }

    enum { BEFORE, INSIDE, AFTER } state = traced ? BEFORE : AFTER;
    uint64_t opened = 0;
    while (!context->gotFinish()) {
        model->eval();
        if (state == INSIDE) window.dump(context->time());
        if (!model->eventsPending()) break;
        const uint64_t next = model->nextTimeSlot();
        // The writer ignores a second dump at the same time, which would
        // hide changes at the window's first edge. The window therefore
        // opens one tick early, while nothing moves.
        if (state == BEFORE && next >= from) {
            opened = std::max(context->time(), from > 0 ? from - 1 : 0);
            start.open((prefix + ".start.saif").c_str());
            start.dump(opened);
            start.close();
            window.open((prefix + ".window.saif").c_str());
            window.dump(opened);
            state = INSIDE;
        }
        if (state == INSIDE && next >= to) {
            window.dump(to);
            window.close();
            state = AFTER;
            std::printf("POWER WINDOW from_ns %s to_ns %s ticks %llu %llu precision %d\n", from_ns.c_str(),
                        to_ns.c_str(), static_cast<unsigned long long>(opened), static_cast<unsigned long long>(to),
                        context->timeprecision());
        }
        context->time(next);
    }
    if (state != AFTER) {
        std::fprintf(stderr, "POWER ERROR the run ended before the window closed\n");
        window.close();
        model->final();
        return 3;
    }
    model->final();
    return 0;
}

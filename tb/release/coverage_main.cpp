#include <memory>

#include "Vtb_top.h"
#include "verilated.h"
#include "verilated_cov.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);

    // $fatal ends the loop instead of exiting, so a failing run still writes its coverage.
    // The statements after $fatal still run, so the result is the exit code and not the log.
    context->fatalOnError(false);

    const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), "TOP"}};
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        VL_PRINTF("coverage_main: no events left before $finish\n");
        context->gotError(true);
    }
    top->final();
    context->coveragep()->write("coverage.dat");
    return context->gotError() ? 1 : 0;
}

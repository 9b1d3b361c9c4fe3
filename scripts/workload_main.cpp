#include "verilated.h"
#include "Vvortex_atb_tb.h"

int main(int argc, char** argv, char**) {
    const std::unique_ptr<VerilatedContext> contextp{new VerilatedContext};
    contextp->threads(1);
    contextp->commandArgs(argc, argv);
    const std::unique_ptr<Vvortex_atb_tb> topp{new Vvortex_atb_tb{contextp.get(), ""}};

    while (!contextp->gotFinish()) {
        topp->eval();
        if (!topp->eventsPending()) break;
        contextp->time(topp->nextTimeSlot());
    }
    topp->final();

    // one count for each instance, where the stock main sums the copies of a module
    contextp->coveragep()->forcePerInstance(true);
    contextp->coveragep()->write();
    return 0;
}

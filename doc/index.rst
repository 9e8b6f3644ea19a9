cetara-pusch receiver
=====================

.. toctree::
   :maxdepth: 1

   spec/overview
   spec/profile
   spec/handoffs
   spec/budgets
   spec/performance
   spec/verification
   units/capture
   units/fft
   units/demodulator
   units/pilot_transform
   units/combiner
   units/grid_sram
   units/equalizer
   units/framer
   units/registers
   interface
   pins
   pin_table
   clocks
   floorplan
   timing_budgets
   implementation
   verification_mutation
   design_review

Known issues
============

Missed targets, failing tests and parts not yet built, each with its reason.

